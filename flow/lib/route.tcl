# Detailed routing stage

source $::env(FLOW_DIR)/lib/common.tcl

set ::clock_tree_built 1
load_stage 5_1_grt

# Route only from a global route that nearly meets setup. Global route reads setup about 0.6 ns worse
# than extraction does, so the floor is -0.3 ns.
set route_wns_floor -0.3
set summary [open $build_dir/reports/5_1_grt_summary.txt]
set wns [lindex [regexp -inline -line {^wns_ns\s+(\S+)} [read $summary]] 1]
close $summary
if {$wns eq "" || $wns < $route_wns_floor} {
  utl::error FLW 40 "setup WNS of $wns ns at global route is below $route_wns_floor ns"
}
puts "route: setup WNS $wns ns at global route"

# Detailed route on the global-route layers, with Metal1 for pin access only
set_routing_layers -signal $route_layers -clock $clock_route_layers
detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1

# Repair the antennas that detailed routing leaves, then route the new diodes in
repair_antennas -iterations 5
check_placement -verbose
detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
save_stage 5_route
