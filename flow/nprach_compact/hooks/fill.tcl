# Timing ECO on the routed database (timing_eco.tcl), then decap and fill as in the final revision

source $flow_dir/nprach_compact/timing_eco.tcl
source $flow_dir/nprach_final/hooks/fill.tcl
