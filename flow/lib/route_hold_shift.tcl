# Post-route shift-mode hold repair

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

# Time the scan paths in a session of their own, because the functional mode blocks them by case
# analysis and takes the reset ports off hold
set ::clock_tree_built 1
load_stage 5_3_fix shift
set_dont_use $synth_dont_use
unset_dont_use [get_lib_cells sg13g2_dlygate*]
read_extracted_parasitics 5_3_fix
read_constraints shift
report_to 5_3_fix_shift_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
  report_worst_slack -min
}

# Repair hold inside an incremental global route
set before [cell_snapshot]
set before_nets [net_snapshot]
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin

# Place and route the changes
legalize_changed $before
reroute_changed shift $before $before_nets $build_dir/reports/5_3_shift_drc.rpt $build_dir/reports/5_3_shift_antennas.rpt
check_supplies
save_stage 5_3_fix
