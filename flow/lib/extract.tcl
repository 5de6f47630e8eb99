# Parasitic extraction of a saved stage

source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
