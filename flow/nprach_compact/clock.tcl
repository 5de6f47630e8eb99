# NPRACH compact derivative clock tree

source $flow_dir/nprach_final/clock.tcl

# Drive a clock net with a buf_8 where a buf_4 leaves its sinks at the clock slew limit of the final
# revision's clock step or over it.
estimate_parasitics -placement
set upsized {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_4"} {
    continue
  }
  set worst [clock_net_slew $net]
  if {$worst >= $clock_slew_max} {
    lappend upsized [list [[$driver getInst] getName] [$net getName] $worst]
  }
}
foreach item $upsized {
  lassign $item inst net worst
  replace_cell $inst sg13g2_buf_8
  puts "clock: [format %.3f $worst] ns on $net, its driver $inst now a buf_8"
}
puts "clock: [llength $upsized] clock buffers upsized for slew"
