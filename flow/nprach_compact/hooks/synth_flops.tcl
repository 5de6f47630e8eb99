# Clock gates as in the final revision

source $flow_dir/nprach_final/hooks/synth_flops.tcl
