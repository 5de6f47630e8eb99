# As in the final revision, after one step of the level's own

# Size up the driver of any net with a load pin over its slew limit as the repair left it, where the
# nets that the repair did not change are timed as extracted. The resizer does not rebuffer a net timed
# from extraction, and in this level's layout with the leakage rule across band edges the buffer
# place13231 (sg13g2_buf_2), 350 um from its loads, left stream bank 4's A_ADDR[1] at 0.699 ns against
# the macro's 0.595 ns on the extracted routes of the fix stage, which then stopped (FLW-0072).
proc slew_violator_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 3
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set slew_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ni $drivers} {
      lappend drivers [$driver getInst]
    }
  }
  set swapped 0
  foreach inst $drivers {
    set index [lsearch -exact $slew_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $slew_sizes] - 1} {
      puts "fix: [$inst getName] ([[$inst getMaster] getName]) drives a pin over its slew limit and is not sized up"
      continue
    }
    set master [[ord::get_db] findMaster [lindex $slew_sizes [expr {$index + 1}]]]
    puts "fix: [$inst getName] sized up from [[$inst getMaster] getName] to [$master getName] for slew"
    $inst swapMaster $master
    incr swapped
  }
  incr upsized $swapped
  if {!$swapped} {
    break
  }
}
puts "fix: $upsized drivers sized up for slew"

source $flow_dir/nprach_final/hooks/repaired.tcl
