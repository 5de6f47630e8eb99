# Compact derivative: the router's check of the whole routed database, in a process of its own

source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $build_dir/5_3_fix.odb
set block [ord::get_db_block]
drt::check_drc -output_file $::env(MARKER_ECO_REPORT) -marker_name routed
odb::dbMarkerCategory_destroy [$block findMarkerCategory routed]
puts "marker_eco: wrote $::env(MARKER_ECO_REPORT)"
