# NPRACH compact derivative power grid

source $flow_dir/nprach_final/pdn.tcl
