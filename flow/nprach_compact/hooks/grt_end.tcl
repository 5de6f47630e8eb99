# Clock rules after the global-route repairs as in the final revision

# Route every net again from scratch with the clock nets on their own layers
set_routing_layers -signal $route_layers -clock $clock_route_layers
source $flow_dir/nprach_final/hooks/grt_end.tcl

# Repair slew, capacitance and setup once more on these routes, which detailed routing follows. The
# repairs above timed the signal nets with the clock nets on the signal layers. Routed again with the
# clock nets on Metal3 to Metal5, a signal net can take a longer way round: one o21ai_1 then drove
# 0.281 pF at 4.1 ns of slew to a buffer 406 um away, and setup fell from +0.046 to -0.807 ns. The
# incremental router is not used here, since it wrapped a usage below zero with the clock nets on
# their own layers (grt_start). Every net is routed again from scratch after the repair instead.
# Estimate on the placement first: after the reroute under the clock rule, a global-route estimate alone
# left nets marked invalid, and repair_design stopped at once with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_electrical func
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt -verbose
puts "grt: repaired on the routes under the clock layers and routed every net again"
