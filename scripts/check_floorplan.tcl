# Floorplan and scan check

set flow_dir flow
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "nprach"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
source $flow_dir/$design/setup.tcl

# Spare cells: the final revision's plan, where the design has one. Spares serve no function until a
# metal-only change uses them, so utilization and the scan chains leave them out and say so.
# A metal-only change (level NAME_ecoN) keeps the plan of the revision that it changes, unless its
# setup says that the level is laid out anew from its own RTL (own_layout).
set released $design
if {!([info exists own_layout] && $own_layout)} {
  regexp {^(.+)_eco[0-9]+$} $design -> released
}
set metal_only [expr {$released ne $design}]
set spare_plan $flow_dir/$design/spares.tcl
if {![file exists $spare_plan]} {
  set spare_plan $flow_dir/$released/spares.tcl
}
if {[file exists $spare_plan]} {
  source $spare_plan
} else {
  proc is_spare {name} {
    return [regexp {^spare_g[0-9]+_} $name]
  }
}

# Targets, with each level's utilization range from its own setup
lassign $utilization_range utilization_min utilization_max
set keepout_fractions {0.20 0.30}
set aspect_range {1.6 1.7}
set corridor_min_um 40.0
# R3 stands back to back with R2, and hop bank 1 abuts hop bank 0, in the base outline, which the final
# revision and its change keep. The compact derivative stands R3 2.1 um above R2 and hop bank 1 1.92 um
# east of hop bank 0, clear of the kit's spacing rules across the seams of two SRAMs (doc/flow.rst,
# Compact derivative).
set r3_gap_um [expr {$design eq "nprach_compact" ? 2.1 : 0.0}]
set hop_gap_um [expr {$design eq "nprach_compact" ? 1.92 : 0.0}]
set capture_distance_um 30.0
set port_distance_um 40.0
set signal_top_layer Metal5
set blocked_layers {Metal1 Metal2 Metal3 Metal4}
set strap_layers {Metal1 Metal5 TopMetal1}

set failures 0
proc fail {message} {
  incr ::failures
  puts "check: FAIL $message"
}
proc pass {message} {
  puts "check: ok   $message"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $database
puts "check: reading $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Spares used by a metal-only change
# A spare is used when a pin other than its clock is on a net that no tie cell of its own group drives,
# or when its output has a load (a tie cell's load outside its own group). Only a metal-only change
# level may use spares; on a released revision every spare must stay as it was placed.
set used_spares {}
if {$metal_only} {
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] - group]} {
      continue
    }
    set is_tie [string match sg13g2_tie* [[$inst getMaster] getName]]
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp "^spare_g${group}_tie(lo|hi)_" [[$driver getInst] getName]]} {
          set used 1
        }
        continue
      }
      if {[llength [$net getBTerms]]} {
        set used 1
      }
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && (!$is_tie || ![regexp "^spare_g${group}_" [[$load getInst] getName]])} {
          set used 1
        }
      }
    }
    if {$used} {
      dict set used_spares [$inst getName] $inst
    }
  }
  puts "check: metal-only change of $released: [dict size $used_spares] spare cells used"

  # Compare with the spare instances that the change's edit report names at the start of a line
  set used_list [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : "$build_dir/reports/6_1_edits.txt"}]
  if {[file exists $used_list]} {
    set listed {}
    set handle [open $used_list]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(spare_g[0-9]+_[a-z0-9]+_[0-9]+)(\s|$)} $line -> name]} {
        dict set listed $name 1
      }
    }
    close $handle
    set unlisted [lsort [lmap name [dict keys $used_spares] {if {[dict exists $listed $name]} continue; set name}]]
    set unused [lsort [lmap name [dict keys $listed] {if {[dict exists $used_spares $name]} continue; set name}]]
    if {[llength $unlisted] || [llength $unused]} {
      fail "used spares differ from $used_list: [llength $unlisted] used but not listed ([join [lrange $unlisted 0 4] {, }]), [llength $unused] listed but not used ([join [lrange $unused 0 4] {, }])"
    } else {
      pass "used spares match the [dict size $listed] in $used_list"
    }
  } else {
    puts "check: note no list of used spares at $used_list, so the used spares come from the connections alone"
  }
}

# Outline and flow settings
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail "core aspect ratio [format %.3f $aspect] outside $aspect_range"
} else {
  pass "core aspect ratio [format %.3f $aspect]"
}
if {[list $keepout_width_fraction $keepout_height_fraction] ne $keepout_fractions} {
  fail "keep-out setting $keepout_width_fraction x $keepout_height_fraction, target $keepout_fractions"
}
lassign [split $signal_layers -] bottom_layer top_layer
lassign [split $route_layers -] - route_top_layer
if {$top_layer ne $signal_top_layer || $route_top_layer ne $signal_top_layer} {
  fail "signal layers $signal_layers and $route_layers, target up to $signal_top_layer"
} else {
  pass "signal layers $signal_layers"
}

# Keep-out: no cells, no Metal1 to Metal4, no straps below TopMetal1
set keepout [list [expr {round([$die xMax] * (1.0 - [lindex $keepout_fractions 0]))}] [expr {round([$die yMax] * (1.0 - [lindex $keepout_fractions 1]))}] [$die xMax] [$die yMax]]
proc in_keepout {box} {
  lassign $::keepout x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
set inside {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend inside [$inst getName]
  }
}
if {[llength $inside]} {
  fail "[llength $inside] instances in the keep-out, first [lindex $inside 0]"
} else {
  pass "no instance in the keep-out"
}
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![in_keepout $box]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1" && $layer ne "TopMetal2"} {
        lappend shapes "[$net getName] $layer"
      }
    }
  }
  # Read every routed shape, since getBBox of a wire returns a value that Tcl cannot use
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    for {set index 0} {$index < [$wire count]} {incr index} {
      if {[catch {$wire getShape $index $shape}] || [$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] in $blocked_layers && [in_keepout [$shape getBox]]} {
        lappend shapes "[$net getName] routing"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $blocked_layers && [in_keepout $box]} {
        lappend shapes "[$bterm getName] pin"
      }
    }
  }
}
if {[llength $shapes]} {
  fail "[llength $shapes] shapes below TopMetal1 in the keep-out, first [lindex $shapes 0]"
} else {
  pass "no shape below TopMetal1 in the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign $keepout x0 y0 x1 y1
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer $blocked_layers {
  if {$layer ni $obstructed} {
    fail "no $layer routing obstruction over the keep-out"
  }
}

# Utilization: cells with buffers, tree and scan, fill excluded, over core less macros and keep-out
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_spare [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
    if {[dict exists $used_spares [$inst getName]]} {
      set used_area [expr {$used_area + $area}]
    }
  } elseif {![$master isFiller] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $keepout x0 y0 x1 y1
set keepout_area [expr {[um [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]] * [um [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]]}]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free}]

# Hold the lower bound on the routed layout only, since the tree, repairs and hold buffers come later
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set figures "cells [format %.0f $cell_area] um2, free [format %.0f $free] um2"
if {$utilization > $utilization_max} {
  fail "utilization [format %.2f $utilization]% above $utilization_max% ($figures)"
} elseif {$routed && $utilization < $utilization_min} {
  fail "utilization [format %.2f $utilization]% below $utilization_min% ($figures)"
} elseif {$routed} {
  pass "utilization [format %.2f $utilization]% within $utilization_min to $utilization_max% ($figures)"
} else {
  pass "utilization [format %.2f $utilization]% at most $utilization_max% ($figures); the lower bound of $utilization_min% is held on the routed layout"
}
puts "check: note utilization leaves out $spare_cells spare cells ([format %.0f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $free}]]% of the free area, [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of the cell area), which serve no function until a change uses them; with them it is [format %.2f [expr {100.0 * ($cell_area + $spare_area) / $free}]]%"
if {$metal_only} {
  puts "check: note of these, [dict size $used_spares] cells ([format %.1f $used_area] um2) are used by the change and [expr {$spare_cells - [dict size $used_spares]}] ([format %.0f [expr {$spare_area - $used_area}]] um2) remain spare"
}


# Macro rows and orientations
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
    set bank($index) $inst
  } elseif {[regexp {^g_hop_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
    set hop($index) $inst
  }
}
if {[array size bank] != 8 || [array size hop] != 2} {
  fail "found [array size bank] stream and [array size hop] hop macros"
} else {
  set before $failures
  set rows {R1 {0 1 2} MX R2 {3 4 5} R0 R3 {6 7} MX}
  foreach {row members orient} $rows {
    foreach index $members {
      if {[$bank($index) getOrient] ne $orient} {
        fail "bank $index in $row is [$bank($index) getOrient], target $orient"
      }
    }
  }
  foreach index {0 1} {
    if {[$hop($index) getOrient] ne "R0"} {
      fail "hop bank $index is [$hop($index) getOrient], target R0"
    }
  }
  set r2_top [[$bank(3) getBBox] yMax]
  if {[[$bank(0) getBBox] yMin] != [$core yMin]} {
    fail "R1 is not flush with the south edge"
  }
  set r3_gap [expr {[[$bank(6) getBBox] yMin] - $r2_top}]
  if {$r3_gap != round($r3_gap_um * $dbu)} {
    fail "R3 stands [format %.3f [um $r3_gap]] um above R2, target $r3_gap_um um"
  }
  set hop_gap [expr {[[$hop(1) getBBox] xMin] - [[$hop(0) getBBox] xMax]}]
  if {$hop_gap != round($hop_gap_um * $dbu)} {
    fail "hop bank 1 stands [format %.3f [um $hop_gap]] um east of hop bank 0, target $hop_gap_um um"
  }
  if {[[$hop(0) getBBox] yMax] != [$core yMax]} {
    fail "R4 is not flush with the north edge"
  }
  foreach inst [list $bank(6) $hop(0)] {
    if {[[$inst getBBox] xMin] != [$core xMin]} {
      fail "[$inst getName] is not west-aligned"
    }
  }
  if {[[$hop(1) getBBox] xMax] > [lindex $keepout 0]} {
    fail "R4 reaches under the keep-out"
  }
  set corridor [um [expr {[[$bank(5) getBBox] xMin] - [[$bank(4) getBBox] xMax]}]]
  set gap [um [expr {[[$bank(2) getBBox] xMin] - [[$bank(1) getBBox] xMax]}]]
  if {$corridor < $corridor_min_um || $gap < $corridor_min_um} {
    fail "corridor [format %.2f $corridor] um and gap [format %.2f $gap] um, target $corridor_min_um um"
  } elseif {$failures == $before} {
    pass "macro rows, orientations and corridor of [format %.2f $corridor] um"
  }
}

# Pin sides
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  foreach pin [$bterm getBPins] {
    return [$pin getBBox]
  }
  return ""
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set box [pin_box $name]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side ""
  foreach {edge patterns} [list west $pins_west east $pins_east south $pins_south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin]}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= [lindex $keepout 1]}]}
    south {set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= [[$bank(1) getBBox] xMax] && [$box xMax] <= [[$bank(2) getBBox] xMin]}]}
    default {set ok 0}
  }
  if {!$ok} {
    lappend misplaced "$name not on its $side side"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins misplaced: [join [lrange $misplaced 0 4] {, }]"
} else {
  pass "$signal_pins pins on their interface edges"
}

# Signal routing and supply layers
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shape [odb::dbShape]
  for {set index 0} {$index < [$wire count]} {incr index} {
    if {[catch {$wire getShape $index $shape}] || [$shape isVia]} {
      continue
    }
    dict set layers [[$shape getTechLayer] getName] 1
  }
  return [dict keys $layers]
}
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni $strap_layers} {
          lappend high "[$net getName] strap on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach layer [wire_layers $net] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high "[$net getName] routed on $layer"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && ![[$bterm getNet] isSpecial]} {
        lappend high "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $high]} {
  fail "[llength $high] shapes on the wrong layer, first [lindex $high 0]"
} else {
  pass "signals up to $signal_top_layer, supply on $strap_layers"
}

# Registers next to their pins
# Hold repair puts delay cells on the scan paths too
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[loads_of [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc driver_of {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_um {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}]
}

set far {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [expr {[$iterm isOutputSignal] ? [loads_of $net] : [list [driver_of $net]]}]
    foreach other $others {
      if {$other eq "NULL" || ![[[$other getInst] getMaster] isSequential] || [[$other getMTerm] getName] ni {D Q}} {
        continue
      }
      incr count
      lassign [centre [$other getInst]] x y
      set gap [expr {max(abs($y - $edge), max([$box xMin] - $x, $x - [$box xMax], 0)) / double($dbu)}]
      if {$gap > $capture_distance_um} {
        lappend far "[[$other getInst] getName] [format %.1f $gap] um"
      }
    }
  }
}
if {[llength $far]} {
  fail "[llength $far] of $count macro registers beyond $capture_distance_um um of the pin edge, first [lindex $far 0]"
} else {
  pass "$count macro registers within $capture_distance_um um of the pin edge"
}

set far {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ring_clk rst_n ring_rst_n rpt_ready scan_en scan_mode} || [string match scan_* [$bterm getName]]} {
    continue
  }
  set box [pin_box [$bterm getName]]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [$bterm getNet]
  set ends [expr {[$bterm getIoType] eq "INPUT" ? [loads_of $net] : [list [driver_of $net]]}]
  foreach end $ends {
    if {$end eq "NULL" || ![[[$end getInst] getMaster] isSequential]} {
      continue
    }
    incr count
    set gap [distance_um $pin [centre [$end getInst]]]
    if {$gap > $port_distance_um} {
      lappend far "[$bterm getName] [format %.1f $gap] um"
    }
  }
}
if {[llength $far]} {
  fail "[llength $far] of $count port registers beyond $port_distance_um um of their pins, first [lindex $far 0]"
} else {
  pass "$count port registers within $port_distance_um um of their pins"
}

# Scan chains, one clock domain each
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc first_stage {inst domain} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[[$source getMaster] isSequential] && [clock_source [$source findITerm CLK]] ne $domain}]
}

set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [is_spare [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
    dict set flops $inst [clock_source [$inst findITerm CLK]]
  }
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
set chained {}
foreach {clock chains} [list clk $scan_chains(clk) ring_clk $scan_chains(ring_clk)] {
  foreach chain $chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while 1 {
      set next ""
      foreach load [loads_of $net] {
        if {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || [dict exists $chained $next]} {
        break
      }
      dict set chained $next $chain
      if {[dict get $flops $next] ne $clock} {
        fail "chain $chain on $clock holds [$next getName] of [dict get $flops $next]"
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set out [$block findBTerm scan_out\[$chain\]]
    if {$last eq "" || [driver_of [$out getNet]] eq "NULL" || [[driver_of [$out getNet]] getInst] ne $last} {
      fail "chain $chain does not end at scan_out\[$chain\]"
    } elseif {[first_stage $last $clock]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    } else {
      pass "chain $chain on $clock holds $length flops"
    }
  }
}
# Spare flops sit on no chain until a change uses one: each must hold its scan enable low
set spare_enabled {}
foreach inst $spare_flops {
  set driver [driver_of [[$inst findITerm SCE] getNet]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    lappend spare_enabled [$inst getName]
  }
}
if {[llength $spare_enabled]} {
  fail "[llength $spare_enabled] spare flops without their scan enable tied low, first [lindex $spare_enabled 0]"
} else {
  pass "chains leave out [llength $spare_flops] spare flops, each with its scan enable tied low: a spare joins a chain only when a change uses it"
}
set missing [expr {[dict size $flops] - [dict size $chained]}]
if {$missing} {
  fail "$missing of [dict size $flops] flops on no chain"
} else {
  pass "all [dict size $flops] flops on a chain of their own clock"
}

# Spare cells: complete groups, tied inputs, open outputs, clocked flops, held in place, outside the
# barred boxes, and every logic cell within the plan's distance of a complete group
set spares_by_group {}
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} {
    regexp {^spare_g([0-9]+)_} [$inst getName] - group
    dict lappend spares_by_group $group $inst
  }
}
if {![info exists spare_group]} {
  if {[dict size $spares_by_group]} {
    fail "[dict size $spares_by_group] spare groups, but $design has no spare plan"
  } else {
    pass "no spare cells, as $design has no spare plan"
  }
} else {
  set expected {}
  foreach {kind master count} $spare_group {
    dict incr expected $master $count
  }
  set barred {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend barred [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set halo [expr {round($spare_macro_halo_um * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend barred [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend barred [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set incomplete {}
  set loose {}
  set unclocked {}
  set free_spares {}
  set misplaced {}
  set centres {}
  set used_centres {}
  set used_faults {}
  set kinds {}
  set spare_cell_count 0
  dict for {group insts} $spares_by_group {
    set found {}
    set sum_x 0.0
    set sum_y 0.0
    set group_used {}
    foreach inst $insts {
      incr spare_cell_count
      set master [$inst getMaster]
      dict incr found [$master getName]
      dict incr kinds [$master getName]
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED}} {
        lappend free_spares "[$inst getName] [$inst getPlacementStatus]"
      }
      foreach bar $barred {
        lassign $bar what x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          lappend misplaced "[$inst getName] in the $what"
          break
        }
      }
      set is_tie [string match sg13g2_tie* [$master getName]]

      # Check a used spare as logic: dont_touch cleared, every input driven, every output loaded
      if {[dict exists $used_spares [$inst getName]]} {
        lappend group_used [regsub {^spare_g[0-9]+_} [$inst getName] {}]
        if {[$inst isDoNotTouch]} {
          lappend used_faults "[$inst getName] keeps dont_touch"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          set pin [[$iterm getMTerm] getName]
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal] && $pin eq "CLK"} {
            if {[clock_source $iterm] ni {clk ring_clk}} {
              lappend used_faults "[$inst getName]/CLK not on a clock"
            }
          } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]])} {
              lappend used_faults "[$inst getName]/$pin floating"
            }
          } else {
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
            if {$loads < 1} {
              lappend used_faults "[$inst getName]/$pin without a load"
            }
          }
        }
        continue
      }

      if {!$is_tie && ![$master isSequential] && ![$inst isDoNotTouch]} {
        lappend free_spares "[$inst getName] without dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $pin eq "CLK"} {
          if {[clock_source $iterm] ne "clk"} {
            lappend unclocked [$inst getName]
          }
        } elseif {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver eq "NULL" || ![regexp "^spare_g${group}_tie(lo|hi)_" [[$driver getInst] getName]]} {
            lappend loose "[$inst getName]/$pin not on a tie cell of its group"
          } elseif {[llength [$net getITerms]] - 1 > $spare_tie_loads_max} {
            lappend loose "[$net getName] has [expr {[llength [$net getITerms]] - 1}] loads"
          }
        } elseif {!$is_tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loose "[$inst getName]/$pin drives [$net getName]"
        }
      }
    }
    set got {}
    dict for {master count} $found {
      lappend got "$master $count"
    }
    set want {}
    dict for {master count} $expected {
      lappend want "$master $count"
    }
    set n [llength $insts]
    if {[lsort $got] ne [lsort $want]} {
      lappend incomplete "spare_g$group"
    } elseif {[llength $group_used]} {
      lappend used_centres [list $group [expr {$sum_x / $n}] [expr {$sum_y / $n}] [lsort $group_used]]
    } else {
      lappend centres [list $group [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    }
  }
  set listing {}
  dict for {master count} $kinds {
    lappend listing "$master $count"
  }
  puts "check: spares: [dict size $spares_by_group] groups, $spare_cell_count cells ([join $listing {, }])"
  if {![dict size $spares_by_group]} {
    fail "no spare groups, against the plan"
  }

  # Report the used spares by group, and check them as logic
  if {$metal_only} {
    set groups_used {}
    foreach centre $used_centres {
      lassign $centre group cx cy members
      lappend groups_used "spare_g$group at ([format %.1f [um $cx]], [format %.1f [um $cy]]) um: [join $members { }]"
    }
    puts "check: spares: [dict size $used_spares] cells used in [llength $used_centres] groups, which are no longer complete; [llength $centres] complete groups remain"
    foreach line $groups_used {
      puts "check: spares: used $line"
    }
    if {[llength $used_faults]} {
      fail "[llength $used_faults] faults on used spares, first [join [lrange $used_faults 0 4] {, }]"
    } else {
      pass "[dict size $used_spares] used spares with dont_touch cleared, every input driven and every output loaded"
    }
  }

  set incomplete_what [expr {$metal_only ? "spare groups incomplete besides the used ones" : "spare groups incomplete"}]
  foreach {items what} [list $incomplete $incomplete_what $loose "spare pins not tied or outputs not open" $unclocked "spare flops not clocked from clk" $free_spares "spares free to move or resize" $misplaced "spares where the plan bars them"] {
    if {[llength $items]} {
      fail "[llength $items] $what, first [lindex $items 0]"
    } else {
      pass "no $what"
    }
  }

  # Largest Manhattan distance from a logic cell's centre to a complete group's centre
  # On a metal-only change the used spares are logic too, and the distance before the change is taken
  # over the used groups as well, to show which of them the farthest cells relied on.
  set worst 0
  set worst_cell ""
  set logic 0
  set beyond 0
  set beyond_box {}
  set served {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      continue
    }
    if {[is_spare [$inst getName]] && ![dict exists $used_spares [$inst getName]]} {
      continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best inf
    foreach centre $centres {
      lassign $centre - cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $best} {
        set best $d
      }
    }
    if {$metal_only && [um $best] > $spare_distance_um} {
      incr beyond
      if {![llength $beyond_box]} {
        set beyond_box [list $x $y $x $y]
      }
      lassign $beyond_box x0 y0 x1 y1
      set beyond_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      set before $best
      set before_group ""
      foreach centre $used_centres {
        lassign $centre group cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $before} {
          set before $d
          set before_group spare_g$group
        }
      }
      if {$before_group ne ""} {
        dict incr served $before_group
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $inst
    }
  }
  set worst_um [um $worst]
  if {$worst_cell eq ""} {
    fail "no logic cell measured against a complete spare group"
  } elseif {$metal_only} {
    # Name the area: the farthest cell, its place, the nearest macro and the used group nearest to it
    set box [$worst_cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set near_macro ""
    set near_gap inf
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        set gap [expr {max([$macro xMin] - $x, $x - [$macro xMax], 0) + max([$macro yMin] - $y, $y - [$macro yMax], 0)}]
        if {$gap < $near_gap} {
          set near_gap $gap
          set near_macro [$inst getName]
        }
      }
    }
    set region [$worst_cell getRegion]
    set where "at ([format %.1f [um $x]], [format %.1f [um $y]]) um, [format %.1f [um $near_gap]] um from $near_macro[expr {$region eq "NULL" ? "" : ", in region [$region getName]"}]"
    puts "check: spares: largest distance from a logic cell to a remaining complete group [format %.1f $worst_um] um against the plan's $spare_distance_um um, not held on a metal-only change: farthest [$worst_cell getName] $where"
    if {$beyond} {
      lassign $beyond_box x0 y0 x1 y1
      set lost {}
      dict for {group count} $served {
        lappend lost "$group ($count)"
      }
      puts "check: spares: $beyond of $logic logic cells lie beyond $spare_distance_um um, within ([format %.1f [um $x0]], [format %.1f [um $y0]]) to ([format %.1f [um $x1]], [format %.1f [um $y1]]) um; their nearest group before the change: [join $lost {, }]"
    } else {
      puts "check: spares: every one of $logic logic cells within $spare_distance_um um of a remaining complete group"
    }
  } elseif {$worst_um > $spare_distance_um} {
    fail "logic cell [$worst_cell getName] lies [format %.1f $worst_um] um from the nearest complete spare group, plan $spare_distance_um um"
  } else {
    pass "every one of $logic logic cells within [format %.1f $worst_um] um of a complete spare group (plan $spare_distance_um um; farthest [$worst_cell getName])"
  }
}

# No clock wire on Metal1 or Metal2 over a spare pin but a spare flop's clock, on the routed DEF
if {[info exists spare_clock_free] && $spare_clock_free} {
  set routed_def [file rootname $database].def
  if {!$routed} {
    puts "check: note clock wires over spare pins are measured on the routed DEF, and $database is not routed"
  } elseif {![file exists $routed_def]} {
    fail "no routed DEF $routed_def for the clock wires over spare pins"
  } else {
    file mkdir $build_dir/reports
    set status [catch {exec python3 scripts/clock_spares.py $tech_lef $cell_lef $routed_def --report $build_dir/reports/clock_spares.txt} text]
    set verdict [lindex [regexp -all -inline -line {^clock_spares: (?:PASS|FAIL).*$} $text] end]
    if {$status || ![string match "clock_spares: PASS*" $verdict]} {
      fail "clock wires over spare pins, [expr {$verdict eq "" ? "no verdict from scripts/clock_spares.py" : $verdict}]"
    } else {
      pass "clock wires over spare pins, $verdict"
    }
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
