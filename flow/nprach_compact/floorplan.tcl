# NPRACH compact derivative floorplan

# Place the macros, keep-out, rows and pins by the base revision's rules in this level's outline
source $flow_dir/nprach/floorplan.tcl

# Stand stream banks 6 and 7 (row R3, mirrored) a little above banks 3 and 4 (row R2), whose top edges they
# face. The kit's 512x32 SRAM draws its n-well up to its top edge and ends its Metal2 bit lines 0.03 um
# inside it, so two of them back to back break the n-well space (NW.b, 0.62 um) and the Metal2 space
# (M2.b, 0.21 um) across the seam. The gap of 2.1 um is five horizontal track pitches, so that the banks'
# pins keep their place on the tracks, and it exceeds the n-well space between different nets (NW.b1,
# 1.8 um). The macro seam check (scripts/macro_seams) runs the kit's decks on the seams of the routed layout.
set seam_gap 2.1
set row_y(R3) [expr {$row_y(R3) + $seam_gap}]
foreach bank {6 7} {
  set inst $stream_macro($bank)
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex [$inst getLocation] 0] [ord::microns_to_dbu $row_y(R3)]
  $inst setPlacementStatus LOCKED
}
set channel_b_y0 [expr {$row_y(R3) + $stream_height}]
set channel_b [expr {$row_y(R4) - $channel_b_y0}]
if {$channel_b < $channel_a} {
  utl::error FLW 14 "channel B of [format %.2f $channel_b] um is narrower than channel A of [format %.2f $channel_a] um"
}

# Stand hop bank 1 a little east of hop bank 0. The kit's 512x64 SRAM draws Metal1 0.06 um inside its side
# edges, so two of them side by side break the Metal1 space (M1.b, 0.18 um) across the seam, and its
# n-well and Metal3 reach those edges. The gap of 1.92 um is four sites and vertical track pitches, and it
# exceeds the n-well space between different nets (NW.b1, 1.8 um).
set hop_gap 1.92
set inst $hop_macro(1)
$inst setPlacementStatus PLACED
$inst setLocation [ord::microns_to_dbu [expr {$hop_x(1) + $hop_gap}]] [lindex [$inst getLocation] 1]
$inst setPlacementStatus LOCKED
if {$hop_x(1) + $hop_gap + $hop_width > $keepout_x0} {
  utl::error FLW 15 "hop bank 1 reaches into the keep-out"
}
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo
puts "floorplan: banks 6 and 7 moved up by $seam_gap um from banks 3 and 4, hop bank 1 east by $hop_gap um"
puts "floorplan: channel A [format %.2f $channel_a] um, channel B [format %.2f $channel_b] um"

# Trim every row whose n-well faces an SRAM's top or bottom edge closer than the n-well rule's 1.8 um of
# p-well (NW.b1). The rows keep 1 um from those edges, and here the top row of channel B is an R0 row, with
# its n-well up, 1.44 um under the hop banks, where the base has an MX row.
set well_space [ord::microns_to_dbu 1.8]
set side_halo [ord::microns_to_dbu $macro_side_halo]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach inst [insts_of_masters $macro_masters] {
    set macro [$inst getBBox]
    set gap [expr {[$row getOrient] eq "R0" ? [$macro yMin] - [$box yMax] : [$box yMin] - [$macro yMax]}]
    if {$gap >= 0 && $gap < $well_space && [$macro xMax] > [$box xMin] && [$macro xMin] < [$box xMax]} {
      lappend cuts [list [expr {[$macro xMin] - $side_halo}] [expr {[$macro xMax] + $side_halo}]]
    }
  }
  if {![llength $cuts]} {
    continue
  }

  # Keep the parts of the row outside the cuts, on whole sites
  set site_width [[$row getSite] getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_x0 cut_x1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
        lappend kept $piece
        continue
      }
      if {$cut_x0 > $x0} {
        lappend kept [list $x0 [expr {$x0 + (($cut_x0 - $x0) / $site_width) * $site_width}]]
      }
      if {$cut_x1 < $x1} {
        lappend kept [list [expr {$x0 + (($cut_x1 - $x0 + $site_width - 1) / $site_width) * $site_width}] $x1]
      }
    }
    set pieces $kept
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr trimmed
}
puts "floorplan: trimmed $trimmed rows whose n-well faces an SRAM edge within 1.8 um"
