# Compact derivative: route the clock nets that ran over spare pins

source $::env(FLOW_DIR)/lib/common.tcl

# Read the held design, whose only regular nets are those clock nets, with Metal2 blocked over the spare pins
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CLOCK_ECO_HELD)
set block [ord::get_db_block]
puts "clock_eco: [llength [lsearch -all -inline [lmap net [$block getNets] {$net isSpecial}] 0]] nets to route"

# Route them on the flow's layers and adjustments, the clock nets on Metal3 and above
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -droute_end_iter $route_iterations -output_drc $::env(CLOCK_ECO_DRC) -verbose 1

# Stop on any router or antenna violation
if {[file exists $::env(CLOCK_ECO_DRC)] && [file size $::env(CLOCK_ECO_DRC)]} {
  utl::error FLW 130 "router violations remain, see $::env(CLOCK_ECO_DRC)"
}
set violations [check_antennas -report_file $::env(CLOCK_ECO_ANTENNAS)]
if {$violations} {
  utl::error FLW 131 "$violations antenna violations on the rerouted clock nets, see $::env(CLOCK_ECO_ANTENNAS)"
}
write_def $::env(CLOCK_ECO_ROUTED)
puts "clock_eco: wrote $::env(CLOCK_ECO_ROUTED)"
