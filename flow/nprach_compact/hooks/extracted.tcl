# Estimates beside extraction as in the final revision

source $flow_dir/nprach_final/hooks/extracted.tcl
