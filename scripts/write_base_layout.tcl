# Base revision layout for the final revision

set flow_dir flow
source $flow_dir/nprach/setup.tcl
set database $::env(BASE_DB)
set output $::env(BASE_LAYOUT)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Collect each macro's lower left corner and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [format "  %-40s %-32s %10s %10s %s" [list [$inst getName]] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}

# Collect each pin's layer, centre and size
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "base layout: FAIL [$bterm getName] has other than one pin shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lappend pins [format "  %-20s %-7s %10.3f %10.3f %6.3f %6.3f" [list [$bterm getName]] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}] \
    [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
if {![llength $macros] || ![llength $pins]} {
  puts "base layout: FAIL $database has [llength $macros] macros and [llength $pins] pins"
  exit 1
}

# Write the list
set file [open $output w]
puts $file "# Base revision layout: die and core, macros (name, master, lower left corner, orientation)"
puts $file "# and pins (name, layer, centre, width and height), in um."
puts $file "# Written by scripts/write_base_layout.tcl from $database; do not edit."
puts $file "set base_die {[box_microns [$block getDieArea]]}"
puts $file "set base_core {[box_microns [$block getCoreArea]]}"
puts $file "set base_macros {"
puts $file [join [lsort $macros] \n]
puts $file "}"
puts $file "set base_pins {"
puts $file [join [lsort $pins] \n]
puts $file "}"
close $file
puts "base layout: wrote the die, core, [llength $macros] macros and [llength $pins] pins of $database to $output"
