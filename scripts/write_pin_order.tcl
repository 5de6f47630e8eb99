# Pin order of the final revision

set flow_dir flow
source $flow_dir/nprach/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Read the edge segments back from the macro rows and the keep-out, as the base's pin script does
proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  error "no macro matches $pattern"
}
lassign [macro_box {^g_bank\\?\[0\\?\]\.}] - - - channel_a_y0
lassign [macro_box {^g_bank\\?\[1\\?\]\.}] - - gap_x0 -
lassign [macro_box {^g_bank\\?\[2\\?\]\.}] gap_x1 - - -
lassign [macro_box {^g_bank\\?\[3\\?\]\.}] - channel_a_y1 - bay_y0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout_y0 [um [[$blockage getBBox] yMin]]
  }
}
set segments [dict create \
  west [list [expr {$channel_a_y0 + 5}] [expr {$channel_a_y1 - 5}]] \
  east [list [expr {$bay_y0 + 5}] [expr {$keepout_y0 - 5}]] \
  south [list [expr {$gap_x0 + 1}] [expr {$gap_x1 - 1}]]]

# Sort the signal pins along each edge
set edges [dict create west {} east {} south {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set size [list [um [$box dx]] [um [$box dy]]]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    error "pin [$bterm getName] lies on no west, east or south edge"
  }
  dict lappend edges $side [list $along [$bterm getName] $layer {*}$size]
}

# Write them in order with the segments they lie on
set out [open $::env(PIN_ORDER_OUT) w]
puts $out "# Pins of the final revision along each edge, in order, with the segment that the pin script gives each edge."
puts $out "# Written by scripts/write_pin_order.tcl from the final revision's routed database; do not edit."
puts $out "# Each pin: position along the edge (um), name, layer, width and height (um)"
dict for {side pins} $edges {
  lassign [dict get $segments $side] low high
  puts $out "set final_pin_segment($side) {$low $high}"
  puts $out "set final_pins($side) {"
  foreach pin [lsort -real -index 0 $pins] {
    puts $out "  {[join $pin { }]}"
  }
  puts $out "}"
  puts "pin_order: $side [llength $pins] pins from $low to $high um"
}
close $out
