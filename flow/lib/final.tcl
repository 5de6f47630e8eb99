# Fill and final reports

source $::env(FLOW_DIR)/lib/common.tcl

set ::clock_tree_built 1
load_stage 5_3_fix

# Fill the rows with plain fill cells, unless the block has its own fill step
if {![run_hook fill]} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose
check_supplies

# Save the layout before extraction, which drops the router's minimum-area patches from the wires
save_stage 6_final
write_picture 6_final

# Extract and report at both corners
read_extracted_parasitics 6_final
read_constraints func
report_stage 6_final slow
report_to 6_final_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3
}
