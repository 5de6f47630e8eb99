# Metal-only change 1: route the changed nets

source $::env(FLOW_DIR)/lib/common.tcl

# Read the held design, whose only regular nets are the changed ones
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $build_dir/6_2_held.def
set block [ord::get_db_block]
puts "route: [llength [$block getNets]] nets, of which [llength [lsearch -all -inline -not [lmap net [$block getNets] {$net isSpecial}] 1]] to route"

# Route globally with the flow's adjustments on Metal1 to Metal4. Metal1 is open for short jogs out of a
# spare's pins, because the held wires of neighbouring nets run over some of them on Metal2, and Metal5
# is left out so that its mask and Via4's change only for the antenna jumper.
set_routing_layers -signal Metal1-Metal4 -clock $route_layers
foreach {layer adjustment} [list Metal1 0.9 {*}[lrange $layer_adjustment 0 5]] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# Break long lower-metal runs into gates with jumpers, never diodes
repair_antennas -jumper_only -iterations 5

set eco_route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : $route_iterations}]

# Route in detail and check the antennas, repeating the jumper repair as often as the check asks
set antenna_report $build_dir/reports/6_2_antennas.rpt
for {set round 1} {1} {incr round} {
  detailed_route -droute_end_iter $eco_route_iterations -output_drc $build_dir/reports/6_2_route_drc.rpt -verbose 1
  set violations [check_antennas -report_file $antenna_report]
  puts "route: round $round, $violations antenna violations"
  if {$violations == 0} {
    break
  }
  if {$round == 3} {
    utl::error FLW 110 "antenna violations remain after $round rounds of jumpers, see reports/6_2_antennas.rpt"
  }
  global_route -start_incremental
  repair_antennas -jumper_only -iterations 5
  global_route -end_incremental
}

# Stop on any router violation
if {[file exists $build_dir/reports/6_2_route_drc.rpt] && [file size $build_dir/reports/6_2_route_drc.rpt]} {
  utl::error FLW 111 "router violations remain, see reports/6_2_route_drc.rpt"
}
write_def $build_dir/6_2_routed.def
