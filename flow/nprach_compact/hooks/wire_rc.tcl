# Wire parasitics as in the final revision

source $flow_dir/nprach_final/hooks/wire_rc.tcl
