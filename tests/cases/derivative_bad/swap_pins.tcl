# Copy of a database with two report pins swapped

read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]

# List the signal pins on the east edge from south to north
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] == [$die xMax]} {
        lappend pins [list [expr {[$box yMin] + [$box yMax]}] $bterm $box $bpin]
      }
    }
  }
}
set pins [lsort -integer -index 0 $pins]

# Pick the first two neighbouring report bits
set pair {}
foreach lower [lrange $pins 0 end-1] upper [lrange $pins 1 end] {
  if {[string match {rpt_data*} [[lindex $lower 1] getName]] && [string match {rpt_data*} [[lindex $upper 1] getName]]} {
    set pair [list $lower $upper]
    break
  }
}
if {$pair eq {}} {
  puts "derivative_bad: no two neighbouring rpt_data pins on the east edge of $::env(SWAP_DB)"
  exit 1
}

# Exchange their shapes, each keeping its own layer
lassign $pair lower upper
set shapes {}
foreach pin $pair {
  set box [lindex $pin 2]
  lappend shapes [list [lindex $pin 3] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach pin $pair {
  odb::dbBox_destroy [lindex $pin 2]
}
lassign $shapes lower_shape upper_shape
odb::dbBox_create [lindex $lower_shape 0] [lindex $lower_shape 1] {*}[lrange $upper_shape 2 end]
odb::dbBox_create [lindex $upper_shape 0] [lindex $upper_shape 1] {*}[lrange $lower_shape 2 end]

file mkdir [file dirname $::env(SWAP_OUT)]
write_db $::env(SWAP_OUT)
puts [format "derivative_bad: swapped %s (%.3f um) and %s (%.3f um) on the east edge" \
  [[lindex $lower 1] getName] [expr {[lindex $lower 0] / 2.0 / $units}] \
  [[lindex $upper 1] getName] [expr {[lindex $upper 0] / 2.0 / $units}]]
