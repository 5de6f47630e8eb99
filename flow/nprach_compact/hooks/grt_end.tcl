# Clock rules after the global-route repairs as in the final revision

# Route every net again from scratch with the clock nets on their own layers
set_routing_layers -signal $route_layers -clock $clock_route_layers
source $flow_dir/nprach_final/hooks/grt_end.tcl
