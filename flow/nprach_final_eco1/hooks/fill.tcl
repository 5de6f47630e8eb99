# As in the final revision

source $flow_dir/nprach_final/hooks/fill.tcl
