# Spare cells as in the final revision, on this level's plan

source $flow_dir/nprach_final/hooks/spares.tcl
