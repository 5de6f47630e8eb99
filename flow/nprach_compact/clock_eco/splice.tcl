# Compact derivative: splice the rerouted clock nets into the routed database

source $::env(FLOW_DIR)/lib/common.tcl
read_views
read_db $build_dir/5_3_fix.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $::env(CLOCK_ECO_NETS)]
set rerouted [split [string trim [read $file]] \n]
close $file

# Read the routed DEF's entries of the rerouted nets
set file [open $::env(CLOCK_ECO_ROUTED)]
set text [read $file]
close $file
if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $text - nets_text]} {
  utl::error FLW 132 "no NETS section in $::env(CLOCK_ECO_ROUTED)"
}
set entries {}
foreach entry [regexp -all -inline {\-[^;]*;} $nets_text] {
  regexp {^-\s+(\S+)} $entry - name
  dict set entries $name $entry
}
source $flow_dir/lib/wires.tcl

# Give each rerouted net its new wire, after checking that the router saw the same pins
set total 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    utl::error FLW 133 "net $name is missing from the database or the routed DEF"
  }
  set entry [dict get $entries $name]
  set header [lindex [split [regsub -all {\s+} $entry { }] +] 0]
  set routed_pins [lsort [regexp -all -inline {\( \S+ \S+ \)} $header]]
  set pins [lsort [lmap iterm [$net getITerms] {format "( %s %s )" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {$pins ne $routed_pins} {
    utl::error FLW 134 "net $name has other pins in the routed DEF"
  }
  if {![regexp {\+ ROUTED (.*);} $entry - routing]} {
    utl::error FLW 135 "net $name has no route in the routed DEF"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set rule [$net getNonDefaultRule]
  foreach statement [split [regsub -all {\s+NEW\s+} [string trim $routing] \n] \n] {
    incr total [encode_statement $encoder $statement $rule]
  }
  $encoder end
}
puts "clock_eco: spliced [llength $rerouted] nets, [format %.1f [expr {double($total) / [$block getDbUnitsPerMicron]}]] um of wire"

# Check the antennas of the whole design and save the stage again
set violations [check_antennas -report_file $build_dir/reports/5_6_clock_antennas.rpt]
if {$violations} {
  utl::error FLW 136 "$violations antenna violations after the clock reroute"
}
save_stage 5_3_fix
write_def $::env(CLOCK_ECO_END)
