# NPRACH final revision repaired nets

# Record the estimated capacitance of each net that the post-route repair changed, at the slow corner,
# so that the extracted routes can be set against it
set estimates [open $build_dir/reports/5_3_fix_estimates.txt w]
set estimated 0
foreach net [nets_to_reroute $before $before_nets] {
  utl::redirectStringBegin
  report_net -digits 4 [$net getName]
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text - low high]} {
    utl::error FLW 80 "no capacitance reported for net [$net getName]"
  }
  puts $estimates "[$net getName] [expr {$high eq "" ? $low : $high}]"
  incr estimated
}
close $estimates
puts "fix: recorded the estimated capacitance of $estimated repaired nets"
