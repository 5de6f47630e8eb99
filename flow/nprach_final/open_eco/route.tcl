# NPRACH final revision: route the signal nets that the fix stage left without wires

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/eco.tcl

# Find the nets of two or more pins without a wire. On the metal-only change's layout of the band
# edge fix, rpt_word[11] was routed in 5_route.odb and had no wire in 5_3_fix.odb, with its pins
# unchanged, and the stage's extraction left it out, so no check of the flow saw it.
load_stage 5_3_fix
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set open [unrouted_nets]
if {![llength $open]} {
  puts "open_eco: every net of two or more pins is routed, nothing to route"
  exit 0
}
puts "open_eco: [llength $open] nets without wires: $open"

# Route them from their stored guides, with every routed net as it is
set report $build_dir/reports/5_8_open_drc.rpt
route_changed $report
if {[file exists $report] && [file size $report]} {
  utl::error FLW 140 "router violations remain after routing the open nets, see $report"
}
set left [unrouted_nets]
if {[llength $left]} {
  utl::error FLW 141 "nets still without wires: $left"
}
set violations [check_antennas -report_file $build_dir/reports/5_8_open_antennas.rpt]
if {$violations} {
  utl::error FLW 142 "$violations antenna violations after routing the open nets"
}
save_stage 5_3_fix
puts "open_eco: routed [llength $open] nets"
