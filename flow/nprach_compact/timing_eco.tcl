# Compact derivative: timing ECO on the routed database, ahead of the fill
#
# Sourced by the level's fill step in the final stage, on the fix stage's database as loaded. It times
# the routed wires as extracted and mends two kinds of miss that the fix stage's repair leaves:
# - a register clock pin whose slew at the slow corner is over eco_clock_slew_max: a sg13g2_buf_8 takes
#   the register pins of its net that are over, halfway between the net's driver and those pins.
#   eco_clock_slew_max is sign-off's 150 ps limit at the typical corner scaled to the slow corner by the
#   ratio that one pin of this layout read at both (161.17 ps typical, 226.39 ps slow: 1.405), less 1%;
# - a setup endpoint within eco_setup_margin of a miss whose data pin's slew is over eco_data_slew_min
#   and whose net has no other load: a sg13g2_buf_4 beside the net's driver takes the pin, so that the
#   weak driver no longer drives the long wire.
# The changed nets are routed again and their antennas repaired as in the fix stage. A router
# violation or an antenna violation left stops the stage. The result is saved as 5_9_eco, and the
# final stage's extraction and reports time it.

source $flow_dir/lib/eco.tcl

set eco_clock_slew_max 0.209
set eco_setup_margin 0.1
set eco_data_slew_min 0.4

read_extracted_parasitics 5_3_fix
read_constraints func

set block [ord::get_db_block]
set before [cell_snapshot]
set before_nets [net_snapshot]
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc eco_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock pins of registers (flip-flops and latches; clock gates, clock buffers and SRAMs are left as
# they are)
set clock_edits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set over {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(sdf|df|dl)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [get_property [eco_sta_pin $iterm] slew_max]
    if {$slew > $eco_clock_slew_max} {
      lappend over $iterm
      puts "eco: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.3f $slew] ns of slew on [$net getName]"
    }
  }
  if {[llength $over]} {
    lappend clock_edits [list $net $driver $over]
  }
}
set index 0
foreach edit $clock_edits {
  lassign $edit net driver over
  lassign [eco_xy $driver] dx dy
  set sx 0.0
  set sy 0.0
  foreach iterm $over {
    lassign [eco_xy $iterm] x y
    set sx [expr {$sx + $x / [llength $over]}]
    set sy [expr {$sy + $y / [llength $over]}]
  }
  set location [list [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]]
  set pins [lmap iterm $over {eco_sta_pin $iterm}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins -location $location \
    -buffer_name eco_clock_buf_$index -net_name eco_clock_net_$index
  # insert_buffer appends a number to the names it is given: find the new net from a pin it took
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $new_net setSigType CLOCK
  puts "eco: [[[$new_net getFirstOutput] getInst] getName] (sg13g2_buf_8) at ([format %.2f [lindex $location 0]], [format %.2f [lindex $location 1]]) takes [llength $over] clock pins of [$net getName] from [[$driver getInst] getName] onto [$new_net getName]"
  incr index
}

# Setup endpoints behind a weak driver on a long wire
set setup_edits {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $eco_setup_margin -corner slow] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $slew <= $eco_data_slew_min} {
    puts "eco: setup endpoint [get_full_name $pin] [format %+.3f $slack] ns, [format %.3f $slew] ns of slew, left"
    continue
  }
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    puts "eco: setup endpoint [get_full_name $pin] [format %+.3f $slack] ns, its net [$net getName] has other loads, left"
    continue
  }
  lappend setup_edits [list $pin $net $slack $slew]
}
set index 0
foreach edit $setup_edits {
  lassign $edit pin net slack slew
  set driver [$net getFirstOutput]
  set location [eco_xy $driver]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [list $pin] -location $location \
    -buffer_name eco_setup_buf_$index -net_name eco_setup_net_$index
  set new_net [[sta::sta_to_db_pin $pin] getNet]
  puts "eco: [[[$new_net getFirstOutput] getInst] getName] (sg13g2_buf_4) beside [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) takes [get_full_name $pin], [format %+.3f $slack] ns with [format %.3f $slew] ns of slew"
  incr index
}

puts "eco: [llength $clock_edits] clock buffers, [llength $setup_edits] setup buffers"
legalize_changed $before
set drc_report $build_dir/reports/5_9_eco_drc.rpt
reroute_changed func $before $before_nets $drc_report $build_dir/reports/5_9_eco_antennas.rpt
if {[file exists $drc_report] && [file size $drc_report]} {
  utl::error FLW 150 "router violations remain after the timing ECO, see $drc_report"
}
set violations [check_antennas -report_file $build_dir/reports/5_9_eco_antennas_after.rpt]
if {$violations} {
  utl::error FLW 151 "$violations antenna violations after the timing ECO"
}
check_supplies
save_stage 5_9_eco
