# NPRACH final revision estimates against extraction

source $::env(FLOW_DIR)/lib/common.tcl

set ::clock_tree_built 1
load_stage 5_3_fix
read_extracted_parasitics 5_3_fix
read_constraints func

# Pins over their slew limit at any corner, on the extracted routes
proc slew_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 3
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Net capacitance at the slow corner, as timed
proc net_capacitance {name} {
  utl::redirectStringBegin
  report_net -digits 4 $name
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text - low high]} {
    utl::error FLW 73 "no capacitance reported for net $name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Set the post-route repair's estimates against the extracted routes of the same nets
set file [open $build_dir/reports/5_3_fix_estimates.txt]
set lines [split [string trim [read $file]] \n]
close $file
set table [open $build_dir/reports/5_5_estimates.txt w]
puts $table [format "%-40s %10s %10s %7s" net estimate_pf extracted_pf ratio]
set ratios {}
set gone 0
foreach line $lines {
  lassign $line name estimate
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    incr gone
    continue
  }
  set extracted [net_capacitance $name]
  set ratio [expr {$estimate > 0 ? $extracted / $estimate : 0.0}]
  lappend ratios $ratio
  puts $table [format "%-40s %10.4f %10.4f %7.2f" $name $estimate $extracted $ratio]
}
close $table
set ratios [lsort -real $ratios]
if {![llength $ratios]} {
  utl::error FLW 74 "no repaired net left to compare"
}
puts [format "slew: %d repaired nets, extracted over estimated capacitance from %.2f to %.2f, median %.2f, %d nets gone" \
  [llength $ratios] [lindex $ratios 0] [lindex $ratios end] [lindex $ratios [expr {[llength $ratios] / 2}]] $gone]

# Stop on any pin over its slew limit on the extracted routes. With the repaired nets estimated on the
# fitted capacitance, none is left, where the platform's figures left a buf_1 at 0.833 ns against 0.595 ns.
set over [slew_violations]
if {[llength $over]} {
  utl::error FLW 72 "slew: [llength $over] pins over their limit on the extracted routes: [join $over {, }]"
}
puts "slew: no pin over its slew limit on the extracted routes"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
