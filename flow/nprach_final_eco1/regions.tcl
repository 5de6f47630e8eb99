# As in the final revision: the same outline, pins, macros, grid and flow

source $flow_dir/nprach_final/regions.tcl
