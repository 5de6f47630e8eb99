# NPRACH final revision slew repair on the routed layout

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

set ::clock_tree_built 1
load_stage 5_3_fix
set_dont_use $synth_dont_use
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

# Stop here when no pin is over its slew limit on the extracted routes
set over [slew_violations]
puts "slew: [llength $over] pins over their slew limit on the extracted routes"
if {![llength $over]} {
  exit
}

# Give each driver of such a pin a buf_8, or a buf_16 where it has one already. The post-route repair times the nets
# of its new buffers on the platform's wire capacitance, which is below the extracted one, and there a
# buf_1 drove 0.098 pF to a hop bank address pin at 0.833 ns against a limit of 0.595 ns.
set before [cell_snapshot]
set before_nets [net_snapshot]
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set resized 0
foreach name $over {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    utl::error FLW 70 "slew: no driver for $name"
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {![regexp {^sg13g2_buf_\d+$} $master] || $master eq "sg13g2_buf_16"} {
    utl::error FLW 71 "slew: $name is driven by [get_full_name $inst] ($master), which is not a buffer that can grow"
  }
  set stronger [expr {$master eq "sg13g2_buf_8" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  replace_cell [get_full_name $inst] $stronger
  puts "slew: [get_full_name $inst] from $master to $stronger for $name"
  incr resized
}
puts "slew: resized $resized drivers"
legalize_changed $before
reroute_changed func $before $before_nets $build_dir/reports/5_5_slew_drc.rpt $build_dir/reports/5_5_slew_antennas.rpt
check_supplies
save_stage 5_3_fix

# Stop on any slew miss left on the new routes
read_extracted_parasitics 5_3_fix
set left [slew_violations]
if {[llength $left]} {
  utl::error FLW 72 "slew: [llength $left] pins still over their limit: [join $left {, }]"
}
puts "slew: no pin over its slew limit"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
