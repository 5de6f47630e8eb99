# NPRACH compact derivative clock tree

source $flow_dir/nprach_final/clock.tcl
