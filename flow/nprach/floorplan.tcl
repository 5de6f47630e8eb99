# NPRACH floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc box_um {x0 y0 x1 y1} {
  return [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
}

# Find the stream and hop bank macros by name
foreach inst [insts_of_masters $macro_masters] {
  set name [$inst getName]
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
    set stream_macro($index) $inst
  } elseif {[regexp {^g_hop_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
    set hop_macro($index) $inst
  }
}
if {[array size stream_macro] != 8 || [array size hop_macro] != 2} {
  utl::error FLW 10 "expected 8 stream bank and 2 hop bank macros, found [array size stream_macro] and [array size hop_macro]"
}
set stream_width [ord::dbu_to_microns [[$stream_macro(0) getMaster] getWidth]]
set stream_height [ord::dbu_to_microns [[$stream_macro(0) getMaster] getHeight]]
set hop_width [ord::dbu_to_microns [[$hop_macro(0) getMaster] getWidth]]
set hop_height [ord::dbu_to_microns [[$hop_macro(0) getMaster] getHeight]]

# Derive the keep-out from the outline
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set keepout_x0 [snap_down [expr {$die_x1 * (1.0 - $keepout_width_fraction)}] $core_x0 $site_width]
set keepout_y0 [snap_down [expr {$die_y1 * (1.0 - $keepout_height_fraction)}] $core_y0 $row_height]

# Abut the first two strips and put the third flush east, so the corridor gets every spare micron
set column_x(0) $core_x0
set column_x(1) [expr {$core_x0 + $stream_width}]
set column_x(2) [expr {$core_x1 - $stream_width}]
set corridor_x0 [expr {$column_x(1) + $stream_width}]
set corridor_x1 $column_x(2)
if {$corridor_x1 - $corridor_x0 < $corridor_min} {
  utl::error FLW 11 "corridor of [format %.2f [expr {$corridor_x1 - $corridor_x0}]] um is below $corridor_min um, widen the core"
}

# Stack the rows from south to north
set row_y(R1) $core_y0
set row_y(R2) [snap_up [expr {$core_y0 + $stream_height + $channel_a_height}] $core_y0 $row_height]
set row_y(R3) [expr {$row_y(R2) + $stream_height}]
set row_y(R4) [expr {$core_y1 - $hop_height}]
set channel_b_y0 [expr {$row_y(R3) + $stream_height}]
set channel_a [expr {$row_y(R2) - $row_y(R1) - $stream_height}]
set channel_b [expr {$row_y(R4) - $channel_b_y0}]
if {$channel_b < $channel_a} {
  utl::error FLW 12 "channel B of [format %.2f $channel_b] um is narrower than channel A of [format %.2f $channel_a] um"
}

set placements {}
foreach {bank row column orient} {
  0 R1 0 MX  1 R1 1 MX  2 R1 2 MX
  3 R2 0 R0  4 R2 1 R0  5 R2 2 R0
  6 R3 0 MX  7 R3 1 MX
} {
  lappend placements $stream_macro($bank) $column_x($column) $row_y($row) $orient
}
set hop_x(0) $core_x0
set hop_x(1) [expr {$core_x0 + $hop_width}]
foreach bank {0 1} {
  lappend placements $hop_macro($bank) $hop_x($bank) $row_y(R4) R0
}
if {$hop_x(1) + $hop_width > $keepout_x0} {
  utl::error FLW 13 "hop bank 1 reaches into the keep-out"
}

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}
puts "floorplan: placed [expr {[llength $placements] / 4}] macros, corridor [format %.2f [expr {$corridor_x1 - $corridor_x0}]] um"

# Keep the north-east corner free of cells and of Metal1 to Metal4
create_blockage -region [list $keepout_x0 $keepout_y0 $die_x1 $die_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[box_um $keepout_x0 $keepout_y0 $die_x1 $die_y1]
}

# Trim the rows under the keep-out, since cut_rows ignores placement blockages. The row below it is
# trimmed too, because its upper rail would reach into the keep-out and be cut there.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_y0 [ord::dbu_to_microns [lindex $origin 1]]
  if {$row_y0 + $row_height + $rail_width / 2.0 <= $keepout_y0} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set row_orient [$row getOrient]
  set sites [expr {int(round(($keepout_x0 - $core_x0) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $row_orient HORIZONTAL $sites [ord::microns_to_dbu $site_width]
}
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo

# Place pins by interface
source $flow_dir/$::env(DESIGN)/pins.tcl
place_port_pins
