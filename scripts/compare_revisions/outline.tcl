# Outline, macros, pins and grid of one database

set flow_dir flow
source $flow_dir/nprach/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $::env(COMPARE_DB)
set block [ord::get_db_block]
set out [open $::env(COMPARE_OUT) w]

# Write the die, core and rows
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $out "rows [llength [$block getRows]]"

# Write each macro's place and orientation
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    lappend macros "macro [$inst getName] [[$inst getMaster] getName] origin $x $y box [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
puts $out [join [lsort $macros] \n]

# Write each pin's shapes
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts $out [join [lsort $pins] \n]

# Write the supply straps and their vias
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      lappend straps "strap [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
    }
  }
}
puts $out "straps [llength $straps]"
puts $out [join [lsort $straps] \n]
close $out
puts "compare: wrote [llength $macros] macros, [llength $pins] pin shapes and [llength $straps] strap shapes of $::env(COMPARE_DB)"
