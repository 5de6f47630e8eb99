# Metal-only change 1: splice the new routes into the edited database

source $::env(FLOW_DIR)/lib/common.tcl

read_views
read_db $build_dir/6_1_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set file [open $build_dir/6_1_changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# Read the routed DEF's entries of the changed nets
set file [open $build_dir/6_2_routed.def]
set text [read $file]
close $file
if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $text - nets_text]} {
  utl::error FLW 120 "no NETS section in 6_2_routed.def"
}
set entries {}
foreach entry [regexp -all -inline {\-[^;]*;} $nets_text] {
  regexp {^-\s+(\S+)} $entry - name
  dict set entries $name $entry
}

# Encode DEF routing statements as the DEF reader does
source $flow_dir/lib/wires.tcl

# Give each changed net its new wire, after checking that the router saw the same pins
set lengths {}
foreach name $changed {
  set net [$block findNet $name]
  if {![dict exists $entries $name]} {
    utl::error FLW 123 "net $name is missing from 6_2_routed.def"
  }
  set entry [dict get $entries $name]
  set header [lindex [split [regsub -all {\s+} $entry { }] +] 0]
  set routed_pins [lsort [regexp -all -inline {\( \S+ \S+ \)} $header]]
  set pins [lsort [lmap iterm [$net getITerms] {format "( %s %s )" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {$pins ne $routed_pins} {
    utl::error FLW 124 "net $name has other pins in 6_2_routed.def: $routed_pins against $pins"
  }
  if {![regexp {\+ ROUTED (.*);} $entry - routing]} {
    if {[llength $pins] > 1} {
      utl::error FLW 125 "net $name has [llength $pins] pins and no route"
    }
    dict set lengths $name 0.0
    continue
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set length 0
  foreach statement [split [regsub -all {\s+NEW\s+} [string trim $routing] \n] \n] {
    incr length [encode_statement $encoder $statement]
  }
  $encoder end
  dict set lengths $name [expr {double($length) / [$block getDbUnitsPerMicron]}]
}

# Report the new routes
set report [open $build_dir/reports/6_2_routes.txt w]
puts $report [format "%-28s %6s %10s" net pins "length um"]
dict for {name length} $lengths {
  puts $report [format "%-28s %6d %10.1f" $name [llength [[$block findNet $name] getITerms]] $length]
}
close $report

# Jumper the stream bank 4 address net that the kit's stricter antenna rule flags inside the SRAM
source $flow_dir/nprach_final_eco1/antenna_jumper.tcl

check_antennas -report_file $build_dir/reports/6_final_antennas.rpt
save_stage 6_final
write_def $build_dir/6_final.def
