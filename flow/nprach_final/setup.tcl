# NPRACH final revision settings

source $flow_dir/nprach/setup.tcl

# Die and core of the base revision's placed database
set base_layout $build_dir/base_layout.tcl
if {[file exists $base_layout]} {
  source $base_layout
  lassign $base_die - - die_width die_height
  lassign $base_core core_margin_x core_margin_y
}

# Reset budgets of the final revision's own functional constraints
set sdc_files(func) $flow_dir/nprach_final/nprach_func.sdc

# Utilization of the routed layout: about 55% planned in the base's outline, which the final revision
# reached at 48.9%, spares aside
set utilization_range {48.0 55.0}
