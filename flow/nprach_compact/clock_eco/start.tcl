# Compact derivative: the routed database as DEF, for the clock reroute

source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $build_dir/5_3_fix.odb
write_def $::env(CLOCK_ECO_START)
puts "clock_eco: wrote $::env(CLOCK_ECO_START)"
