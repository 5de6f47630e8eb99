# Clock rules during the global-route repairs as in the final revision

# Route the clock nets on the signal layers while the repairs run. With them on Metal3 to Metal5, the
# incremental router's usage of a horizontal edge wrapped below zero after the antenna repair
# (GRT-0228, a usage of 65429 against 3400). The end step routes them on their own layers again.
set_routing_layers -signal $route_layers -clock $route_layers
source $flow_dir/nprach_final/hooks/grt_start.tcl
