# CORDIC angle loop slack

source $::env(FLOW_DIR)/lib/common.tcl
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "3_place"}]

# Load the stage with its parasitics, extracted where the stage has them
set corners slow
load_stage $stage
set spef $build_dir/${stage}_slow.spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Find the angle register, the step angle and, in the final revision, the offset angle that is loaded
set angle [get_cells -quiet {u_estimator.angle[*}]
set step [get_cells -quiet {u_estimator.u_cordic.step_angle[*}]
set kinds [list "angle register" $angle "step angle" $step]
set paths [list "angle loop" $angle "step angle into the angle" $step]
if {$::env(DESIGN) eq "nprach_final"} {
  set load [get_cells -quiet {u_estimator.turn_angle[*}]
  lappend kinds "loaded angle" $load
  lappend paths "loaded angle into the angle" $load
}
foreach {kind cells} $kinds {
  if {![llength $cells]} {
    puts "cordic: FAIL no $kind registers found"
    exit 1
  }
}

# Report the worst path of each kind into the angle register
foreach {path from} $paths {
  set paths [find_timing_paths -from $from -to $angle -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "cordic: FAIL no timed path for the $path"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "cordic: %s %s at %s, slow corner, %s: slack %.3f ns" $::env(DESIGN) $path $stage $parasitics $slack]
}
report_checks -from $angle -to $angle -path_delay max -format full_clock_expanded -digits 3
