# NPRACH compact derivative placement regions

source $flow_dir/nprach_final/regions.tcl
