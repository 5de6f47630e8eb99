# Compact derivative: route the nets of the router's markers again with each marker's area blocked

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
read_views
read_db $build_dir/5_3_fix.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The blockages must stand before the router's first command in this process, since the router reads
# the database once and does not see blockages made or removed later
set file [open $::env(MARKER_ECO_REPORT)]
set text [read $file]
close $file
set markers [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
if {![llength $markers]} {
  utl::error FLW 143 "no marker in $::env(MARKER_ECO_REPORT)"
}
set nets [violation_nets $::env(MARKER_ECO_REPORT)]
if {![llength $nets]} {
  utl::error FLW 144 "the markers of $::env(MARKER_ECO_REPORT) name no signal or clock net"
}
set blockages {}
foreach {- left bottom right top layer} $markers {
  set routing_layer [$tech findLayer $layer]
  if {$routing_layer eq "NULL" || [$routing_layer getType] ne "ROUTING"} {
    utl::error FLW 145 "marker on $layer, which is not a routing layer"
  }
  lassign [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  puts "marker_eco: blocking $layer at ($left, $bottom) - ($right, $top)"
  lappend blockages [odb::dbObstruction_create $block $routing_layer $x1 $y1 $x2 $y2]
}

# Route the marker nets again from their global routes. The router may report a marker against the
# blockages themselves, which go before the stage is saved and checked again in a new process.
puts "marker_eco: routing [llength $nets] nets again: [lmap net $nets {$net getName}]"
set_routing_layers -signal $route_layers -clock $clock_route_layers
destroy_wires $nets
detailed_route -droute_end_iter $fix_route_iterations -output_drc $::env(MARKER_ECO_ROUTE_REPORT) -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set violations [check_antennas -report_file $build_dir/reports/5_7_marker_antennas.rpt]
if {$violations} {
  utl::error FLW 146 "$violations antenna violations after the marker nets were routed again"
}
save_stage 5_3_fix
