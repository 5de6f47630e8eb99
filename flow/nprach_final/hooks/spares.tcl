# NPRACH final revision: spare cell groups, after global placement and scan stitching, before the repairs
# and the clock tree. Each group is one complete set of the plan's types with its own tie cells. The
# groups follow the placed logic (denser in the final drop's change-prone logic), and every logic cell
# lies within the plan's distance of a group centre. The spares are legalized and then locked, so no later
# stage moves them; the gates and tie cells are dont_touch, set after global_connect, and the flops stay
# free for the tree builder.

source $flow_dir/$::env(DESIGN)/spares.tcl
set block [ord::get_db_block]
set row_height_um 3.78

proc spare_box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Logic cells and their weights
set heavy {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $spare_registers {
    if {[regexp $pattern $name]} {
      dict set heavy $name 1
      break
    }
  }
}
set registers [dict size $heavy]
set frontier [dict keys $heavy]
for {set level 0} {$level < $spare_cone_depth} {incr level} {
  set next {}
  foreach name $frontier {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock] || [dict exists $heavy [$source getName]]} {
        continue
      }
      dict set heavy [$source getName] 1
      lappend next [$source getName]
    }
  }
  set frontier $next
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend cells [format {[%.3f, %.3f, %s]} $x $y [expr {[dict exists $heavy [$inst getName]] ? $spare_weight : 1.0}]]
}
puts "spares: [llength $cells] logic cells, [dict size $heavy] of them in the change-prone logic ($registers registers and their cones)"

# Rows and barred boxes
set rows {}
foreach row [$block getRows] {
  lappend rows "\[[join [spare_box_um [$row getBBox]] {, }]\]"
}
set barred {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend barred [spare_box_um [$blockage getBBox]]
  }
}
foreach inst [insts_of_masters $macro_masters] {
  lassign [spare_box_um [$inst getBBox]] x0 y0 x1 y1
  set h $spare_macro_halo_um
  lappend barred [list [expr {$x0 - $h}] [expr {$y0 - $h}] [expr {$x1 + $h}] [expr {$y1 + $h}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend barred [spare_box_um $box]
  }
}
set barred_json {}
foreach box $barred {
  lappend barred_json "\[[join $box {, }]\]"
}

# Sites from the plan
set plan_file $build_dir/reports/3_place_spare_plan.json
set sites_file $build_dir/reports/3_place_spare_sites.json
set out [open $plan_file w]
puts $out "{\"cells\": \[[join $cells {, }]\],"
puts $out " \"rows\": \[[join $rows {, }]\],"
puts $out " \"barred\": \[[join $barred_json {, }]\],"
puts $out " \"half\": \[$spare_half_width_um, [expr {1.5 * $row_height_um}]\],"
puts $out " \"capacity\": $spare_capacity,"
puts $out " \"distance\": [expr {$spare_distance_um - $spare_site_margin_um}]}"
close $out
exec python3 $flow_dir/nprach_final/spare_sites.py $plan_file $sites_file >@ stdout 2>@ stderr
set fh [open $sites_file]
set text [read $fh]
close $fh
set sites {}
foreach {x y} [regsub -all {[\[\],]} $text { }] {
  lappend sites [list $x $y]
}

# Create the groups, each row of a group centred on its site, on the site grid
set masters {}
foreach {kind master count} $spare_group {
  dict set masters $kind [[ord::get_db] findMaster $master]
}
set core [$block getCoreArea]
set site_dbu [ord::microns_to_dbu 0.48]
set row_dbu [ord::microns_to_dbu $row_height_um]
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set group 0
foreach site $sites {
  incr group
  lassign $site cx cy
  set middle_y [expr {[$core yMin] + int(floor(([ord::microns_to_dbu $cy] - [$core yMin]) / $row_dbu)) * $row_dbu}]
  set members {}
  foreach {place names} $spare_rows {
    set y [dict get {below -1 middle 0 above 1} $place]
    set y [expr {$middle_y + $y * $row_dbu}]
    set width 0
    foreach member $names {
      regexp {^(.*)_[0-9]+$} $member - kind
      incr width [[dict get $masters $kind] getWidth]
    }
    set x [expr {[ord::microns_to_dbu $cx] - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
    set orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
        break
      }
    }
    foreach member $names {
      regexp {^(.*)_[0-9]+$} $member - kind
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master [spare_name $group $member]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set members $member $inst
      lappend spares $inst
      incr x [$master getWidth]
    }
  }
  # Tie nets of the group, then the flops' clock
  foreach {pin tie} $spare_ties {
    set net [$block findNet [spare_name $group ${tie}_net]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [spare_name $group ${tie}_net]]
      regexp {^(.*)_[0-9]+$} $tie - kind
      [[dict get $members $tie] findITerm $spare_tie_pin($kind)] connect $net
    }
    lassign [split $pin /] member port
    [[dict get $members $member] findITerm $port] connect $net
  }
  foreach member {flop_0 flop_1} {
    [[dict get $members $member] findITerm CLK] connect $clock_net
  }
}
puts "spares: created [llength $sites] groups, [llength $spares] cells"

# Lock the spares on their sites, which lie on the rows' site grid and clear of each other, and let the
# legalizer move the logic cells that they cover
foreach inst $spares {
  $inst setPlacementStatus LOCKED
}
detailed_placement
puts "spares: locked on their sites, logic legalized around them"

# No spare in a barred box
set inside {}
foreach inst $spares {
  lassign [spare_box_um [$inst getBBox]] x0 y0 x1 y1
  foreach box $barred {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      lappend inside [$inst getName]
      break
    }
  }
}
if {[llength $inside]} {
  utl::error FLW 90 "[llength $inside] spare cells in a barred box, first [lindex $inside 0]"
}

# Supply first, then dont_touch on every gate and tie cell: global_connect skips a dont_touch cell
global_connect
set touched 0
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr touched
  }
}
set unconnected [supply_pins_unconnected]
if {[llength $unconnected]} {
  utl::error FLW 91 "[llength $unconnected] supply pins unconnected after the spares, first [lindex $unconnected 0]"
}

# Report
set area 0.0
set by_kind {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr by_kind [$master getName]
}
report_to 3_place_spares.txt {
  puts "Spare cells: [llength $sites] groups, [llength $spares] cells, [format %.1f $area] um2"
  dict for {master count} $by_kind {
    puts "  $master $count"
  }
  puts "dont_touch on $touched gates and tie cells; [expr {[llength $spares] - $touched}] flops free, clocked from clk"
  puts "group centres (um):"
  set group 0
  foreach site $sites {
    incr group
    puts "  [spare_name $group centre] [lindex $site 0] [lindex $site 1]"
  }
}
puts "spares: [llength $spares] cells, [format %.1f $area] um2, dont_touch on $touched"
