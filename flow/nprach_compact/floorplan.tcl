# NPRACH compact derivative floorplan

# Place the macros, keep-out, rows and pins by the base revision's rules in this level's outline
source $flow_dir/nprach/floorplan.tcl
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
