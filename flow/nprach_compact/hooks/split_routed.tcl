# Antennas of the nets that the fanout split rerouted, as in the final revision

source $flow_dir/nprach_final/hooks/split_routed.tcl
