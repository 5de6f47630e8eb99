# NPRACH compact derivative pin placement

source $flow_dir/nprach/pins.tcl
source $flow_dir/nprach_compact/pin_order.tcl

# Map each pin from the final revision's edge segment onto this level's, keeping the order along the
# edge, on the track grid and at least four tracks apart
set die_x1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set compact_pins {}
foreach {side low high} $pin_segments {
  lassign $final_pin_segment($side) final_low final_high
  set scale [expr {($high - $low) / ($final_high - $final_low)}]
  set pitch [expr {$side eq "south" ? 0.48 : 0.42}]
  set spacing [expr {4 * $pitch}]
  set positions {}
  foreach pin $final_pins($side) {
    lappend positions [expr {min(max($low + ([lindex $pin 0] - $final_low) * $scale, $low), $high)}]
  }
  set previous [expr {$low - $spacing}]
  for {set index 0} {$index < [llength $positions]} {incr index} {
    set previous [expr {max([lindex $positions $index], $previous + $spacing)}]
    lset positions $index $previous
  }
  set next [expr {$high + $spacing}]
  for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
    set next [expr {min([lindex $positions $index], $next - $spacing)}]
    lset positions $index [expr {ceil($next / $pitch - 1e-6) * $pitch}]
    set next [lindex $positions $index]
  }
  foreach pin $final_pins($side) position $positions {
    lassign $pin - name layer width height
    switch $side {
      west {set centre [list [expr {$width / 2}] $position]}
      east {set centre [list [expr {$die_x1 - $width / 2}] $position]}
      south {set centre [list $position [expr {$height / 2}]]}
    }
    lappend compact_pins $name $layer {*}$centre $width $height
  }
  puts "pins: [llength $positions] $side pins from [format %.2f [lindex $positions 0]] to [format %.2f [lindex $positions end]] um in the final revision's order"
}

# Place them and slide the port registers to face them with the final revision's pin script, which
# places the pins that base_pins lists
set base_pins $compact_pins
source $flow_dir/nprach_final/pins.tcl
