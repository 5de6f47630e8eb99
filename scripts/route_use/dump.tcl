# Global-route use by gcell

set flow_dir flow
source $flow_dir/nprach/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $::env(ROUTE_USE_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "route_use: FAIL no global-route grid in $::env(ROUTE_USE_DB)"
  exit 1
}
set out [open $::env(ROUTE_USE_OUT) w]

# Write the macros, the keep-out and the core, for the regions
puts $out "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Write each gcell's capacity and use, horizontal layers (Metal3, Metal5) and vertical (Metal2, Metal4)
set tech [ord::get_db_tech]
set xs [$grid getGridX]
set ys [$grid getGridY]
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set figures {}
    foreach name {Metal3 Metal5 Metal2 Metal4} {
      set layer [$tech findLayer $name]
      lappend figures [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
    }
    puts $out "gcell [lindex $xs $i] [lindex $ys $j] $figures"
  }
}
close $out
puts "route_use: wrote [expr {[llength $xs] * [llength $ys]}] gcells of $::env(ROUTE_USE_DB)"
