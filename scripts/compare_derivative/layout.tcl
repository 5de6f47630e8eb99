# Pin order, macros and grid of one database

set flow_dir flow
source $flow_dir/nprach/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $::env(COMPARE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set errors {}
set out [open $::env(COMPARE_OUT) w]

# Find each signal pin's edge and place along it
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edges {}
  set centres {}
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set touched {}
      if {[$box xMin] == [$die xMin]} {
        lappend touched west
      }
      if {[$box xMax] == [$die xMax]} {
        lappend touched east
      }
      if {[$box yMin] == [$die yMin]} {
        lappend touched south
      }
      if {[$box yMax] == [$die yMax]} {
        lappend touched north
      }
      set shape "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[llength $touched] == 0} {
        lappend errors "pin $name shape $shape is on no die edge"
        continue
      }
      if {[llength $touched] > 1} {
        lappend errors "pin $name shape $shape touches the [join $touched { and }] edges"
        continue
      }
      lappend edges {*}$touched
      if {$touched in {west east}} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } else {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
      }
    }
  }
  set edges [lsort -unique $edges]
  if {$shapes == 0} {
    lappend errors "pin $name has no shape"
  } elseif {[llength $edges] > 1} {
    lappend errors "pin $name has shapes on the $edges edges"
  } elseif {[llength $edges] == 1} {
    set along [expr {[tcl::mathfunc::min {*}$centres] / [$block getDefUnits]}]
    lappend pins [list $edges $along $name]
  }
}

# Write the pins edge by edge, from the south-west end
foreach edge {west east south north} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name
    puts $out [format "pin %s %.3f %s" $edge $along $name]
  }
}

# Count the macro masters
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
dict for {master count} [lsort -stride 2 $masters] {
  puts $out "macro $master $count"
}

# Distance from each strap to its nearest neighbour above or to the east that runs alongside it, as
# a list of {distance count} pairs. Neighbours are looked for among overlapping straps only, because
# the straps of separate macros are offset from each other and would interleave.
proc neighbour_distances {straps} {
  set distances {}
  set sorted [lsort -integer -index 0 $straps]
  set count [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $sorted $index] centre low high
    for {set next [expr {$index + 1}]} {$next < $count} {incr next} {
      lassign [lindex $sorted $next] other other_low other_high
      if {$other > $centre && $other_low < $high && $other_high > $low} {
        dict incr distances [expr {$other - $centre}]
        break
      }
    }
  }
  return $distances
}

# Collect the straps by net, layer and direction
set units [$block getDefUnits]
set vias {}
set straps {}
set widths {}
set fills 0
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
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict set vias [$net getName] [$layer getName] 1
          }
        }
        continue
      }

      # Skip the patches that pdngen adds around via stacks, which are no straps
      if {[$sbox getWireShapeType] eq "DRCFILL"} {
        incr fills
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[$sbox getDX] > [$sbox getDY]} {
        set direction horizontal
        set strap [list [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox xMax]]
        set width [$sbox getDY]
      } else {
        set direction vertical
        set strap [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
        set width [$sbox getDX]
      }
      dict lappend straps [list [$net getName] $layer $direction] $strap
      dict set widths [list [$net getName] $layer $direction] $width 1
    }
  }
}

# Write each strap group's widths and most common pitch
foreach key [lsort [dict keys $straps]] {
  lassign $key net layer direction
  set group [dict get $straps $key]
  set width_list {}
  foreach width [lsort -integer [dict keys [dict get $widths $key]]] {
    lappend width_list [format %.3f [expr {double($width) / $units}]]
  }
  set distances [neighbour_distances $group]
  if {[dict size $distances] == 0} {
    lappend errors "$net $layer $direction has [llength $group] straps and no neighbouring pair to give a pitch"
    continue
  }
  set pitch 0
  set best 0
  dict for {distance count} $distances {
    if {$count > $best || ($count == $best && $distance < $pitch)} {
      set pitch $distance
      set best $count
    }
  }
  puts $out [format "grid %s %s %s widths %s pitch %.3f" $net $layer $direction [join $width_list ,] [expr {double($pitch) / $units}]]
  puts "compare: $net $layer $direction [llength $group] straps, pitch [expr {double($pitch) / $units}] um in $best of [llength $group]"
}

# Write the cut layers that the grid uses
foreach net [lsort [dict keys $vias]] {
  puts $out "via $net [join [lsort [dict keys [dict get $vias $net]]]]"
}

foreach error $errors {
  puts $out "error $error"
}
puts $out end
close $out
puts "compare: [llength $pins] signal pins, [dict size $masters] macro masters, [dict size $straps] strap groups ($fills via patches skipped) of $::env(COMPARE_DB)"
if {[llength $errors] > 0} {
  foreach error $errors {
    puts "compare: ERROR $error"
  }
  exit 1
}
