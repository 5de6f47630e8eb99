# Antenna jumper on bank 4 A_ADDR[6]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet net18097]
set wire [$net getWire]

# Read the routed paths
set paths {}
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$op == $odb::dbWireDecoder_PATH} {
    lappend paths [list [[$decoder getLayer] getName]]
    continue
  }
  set path [lindex $paths end]
  if {$op == $odb::dbWireDecoder_POINT} {
    lappend path [$decoder getPoint]
  } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
    lappend path [$decoder getPoint_ext]
  } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
    lappend path [list via [[$decoder getTechVia] getName]]
  } elseif {$op == $odb::dbWireDecoder_RECT} {
    # Read the patch offsets from the wire data, since getRect has no Tcl binding
    set id [$decoder getJunctionId]
    set rect {}
    foreach offset {0 1 2 3} {
      lappend rect [$wire getData [expr {$id + $offset}]]
    }
    lappend path [list rect {*}$rect]
  } else {
    utl::error FLW 130 "net18097: wire opcode $op not handled"
  }
  lset paths end $path
}

# Stop the Metal4 trunk 1.68 um short of the pin's Via3 and bridge the gap on Metal5. The diode and
# the driver join only on Metal5, so the SRAM gates otherwise see the whole 176 um trunk on top of the
# pin's own Metal2 inside the macro. The Metal4 left under the Via3 runs 0.84 um down from it, because
# the via pads alone are under the Metal4 minimum area.
set trunk {Metal4 {1062720 424200} {1062720 600600}}
set index [lsearch -exact $paths $trunk]
if {$index < 0} {
  utl::error FLW 131 "net18097: Metal4 trunk under A_ADDR\[6\] not found, trace the net again"
}
set cut_y 598920
set stub_y 599760
lset paths $index [list Metal4 {1062720 424200} [list 1062720 $cut_y]]
lappend paths [list Metal4 [list 1062720 $cut_y] {via Via4_YY}]
lappend paths [list Metal5 [list 1062720 $cut_y] {1062720 600600}]
lappend paths {Metal4 {1062720 600600} {via Via4_YY}}
lappend paths [list Metal4 [list 1062720 $stub_y] {1062720 600600}]

# Write the wire again
odb::dbWire_destroy $wire
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach path $paths {
  $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
  foreach item [lrange $path 1 end] {
    switch -- [lindex $item 0] {
      via {$encoder addTechVia [$tech findVia [lindex $item 1]]}
      rect {$encoder addRect {*}[lrange $item 1 end]}
      default {$encoder addPoint {*}$item}
    }
  }
}
$encoder end
puts "eco: net18097 Metal4 trunk ends at y [expr {$cut_y / 1000.0}] um, Metal5 jumper to the A_ADDR\[6\] landing"
