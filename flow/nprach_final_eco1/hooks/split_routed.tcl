# As in the final revision

source $flow_dir/nprach_final/hooks/split_routed.tcl
