# NPRACH compact derivative clock tree

source $flow_dir/nprach_final/clock.tcl

# Drive a clock net with a buf_8 where a buf_4 leaves its sinks at 0.17 ns of slew or more on the placement
# estimate at the slow corner. Routed leaves come out about a quarter slower, and in the level's third
# development run the six sinks of one gated leaf, 620 um of wire behind a buf_4, reached 154 ps at the
# typical corner against sign-off's 150 ps (0.255 ns at the slow corner, 0.205 ns on the estimate).
set clock_slew_max 0.17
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
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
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
