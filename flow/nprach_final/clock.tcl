# NPRACH final revision clock tree

proc clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Take the SRAM clock pins off their net, so the tree builder gives them no macro tree of their own
set sram_roots {}
foreach inst [insts_of_masters $macro_masters] {
  set pins [clock_pins $inst]
  dict set sram_roots $inst [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
}

# Move each clock gate to the centre of its registers. The placer leaves a gate by its enable logic,
# up to 1.25 mm from its registers, and the gated net then crosses that distance unbuffered.
set moved 0
foreach inst [insts_of_masters {sg13g2_slgcp_1}] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    incr moved
  }
}
puts "clock: $moved clock gates moved to the centre of their registers"

# Give each channel its own branch of the ungated tree. One tree over the whole core hung clusters of
# channel B on branch points in channel A, across the macro rows, up to 1.2 mm of leaf wire and 0.5 ns late.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
lassign [macro_box {^g_bank\\?\[1\\?\]\.}] - - corridor_x0 -
lassign [macro_box {^g_bank\\?\[3\\?\]\.}] - row_r2_y0 - -
lassign [macro_box {^g_bank\\?\[6\\?\]\.}] - - - row_r3_y1
set branch_sinks [dict create south {} east {} north {}]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$y < $row_r2_y0} {
    dict lappend branch_sinks south $iterm
  } elseif {$y < $row_r3_y1 && $x >= $corridor_x0} {
    dict lappend branch_sinks east $iterm
  } else {
    dict lappend branch_sinks north $iterm
  }
}

# Drive each branch from a buffer at the centre of its registers, so the tree builder balances it like a gated branch
set branch_master [[ord::get_db] findMaster $cts_root_buffer]
dict for {branch sinks} $branch_sinks {
  if {![llength $sinks]} {
    continue
  }
  set net [odb::dbNet_create $block clk_$branch]
  $net setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $branch_master clkbuf_$branch]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  puts "clock: branch $branch holds [llength $sinks] registers"
}

# Build the register tree in clusters of at most 8 sinks, the kit's fanout limit. Left to itself, the
# tree builder drives every cluster with a buf_16, which took 88,000 um2 (7% of the cell area).
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4

# Balance the gated branches with buf_4. The tree builder pads every branch that is early with chains
# of its root buffer, and with over 250 gates it placed 719 of them, a buf_16 each on the ungated tree.
set cts_delay_buffer sg13g2_buf_4
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_delay_buffer -tree_buf $cts_tree_buffer -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
repair_clock_inverters

# Nets of the ungated tree below a root
proc tree_nets {root} {
  if {$root eq "NULL"} {
    return {}
  }
  set found [list $root]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend found {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set inst [$driver getInst]
  set input [expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [[$inst findITerm $input] getNet]
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# Largest slew that a step moving clock sinks between nets leaves at a sink of the net it moves them to,
# on the placement estimate at the slow corner. Sign-off's limit is 150 ps at registers' clock pins at the
# typical corner; routed leaves come out about a quarter slower than this estimate, and the typical corner
# about 0.6 times the slow one. In the compact derivative's third development run the six sinks of one
# gated leaf, 620 um of wire behind a buf_4, read 0.205 ns here, 0.255 ns at the slow corner after
# routing and 154 ps at the typical corner.
set clock_slew_max 0.17

# Worst slew at the sinks of a net, on the parasitics last estimated
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  return $worst
}

# Time the built tree at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM on the branch of its capture registers, as far down as the fanout limit allows
set sram_climbs {}
dict for {inst root} $sram_roots {
  set tree [tree_nets $root]
  set votes {}
  foreach flop [flops_on_pins $inst] {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL" && $net ni $tree} {
      set net [parent_net $net]
    }
    if {$net ne "NULL"} {
      dict incr votes $net
    }
  }
  set pins [clock_pins $inst]
  set chosen ""
  while {$chosen eq "" && [dict size $votes]} {
    set best 0
    dict for {net count} $votes {
      if {[sink_count $net] + [llength $pins] <= $cts_cluster_size && $count > $best} {
        set chosen $net
        set best $count
      }
    }
    set parents {}
    dict for {net count} $votes {
      set parent [parent_net $net]
      if {$parent ne "NULL" && $parent in $tree} {
        dict incr parents $parent $count
      }
    }
    set votes $parents
  }
  if {$chosen eq ""} {
    set chosen $root
  }

  # Move up the branch while the clock stays at most sram_early_max ahead of the registers. The macro
  # needs 0.36 ns of input hold at the fast corner, which a clock as late as its registers turns into
  # about five hold buffers on every data, address and mask input.
  set register_arrival 0.0
  set flops [flops_on_pins $inst]
  foreach flop $flops {
    set register_arrival [expr {$register_arrival + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  set register_arrival [expr {$register_arrival / max(1, [llength $flops])}]
  set early 0.0
  set climbed [list [list $chosen $early]]
  while {1} {
    set parent [parent_net $chosen]
    if {$parent eq "NULL" || $parent ni $tree || [sink_count $parent] + [llength $pins] > $cts_cluster_size} {
      break
    }
    set driver [$parent getFirstOutput]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$register_arrival - $arrival > $sram_early_max} {
      break
    }
    set chosen $parent
    set early [expr {$register_arrival - $arrival}]
    lappend climbed [list $chosen $early]
  }

  foreach iterm $pins {
    $iterm connect $chosen
  }
  dict set sram_climbs $inst $climbed
  puts "clock: [$inst getName] on [$chosen getName], [sink_count $chosen] sinks, [format %.2f $early] ns ahead of its registers"
}

# Buffer the long clock nets. The bank engine trees join clusters along 685 um macro edges, and a
# buf_16 on 800 um of leaf wire gives 0.26 ns of slew at the slow corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_max

# Check the clock slew where the SRAMs now hang, on the tree as buffered. An SRAM whose clock pins, or the
# other sinks of their net, reach the limit moves one net down the path it climbed, until none does.
proc sram_slew {inst} {
  set worst 0.0
  foreach iterm [clock_pins $inst] {
    set worst [expr {max($worst, [clock_net_slew [$iterm getNet]])}]
  }
  return $worst
}
estimate_parasitics -placement
dict for {inst climbed} $sram_climbs {
  set slew [sram_slew $inst]
  while {$slew >= $clock_slew_max && [llength $climbed] > 1} {
    set climbed [lrange $climbed 0 end-1]
    lassign [lindex $climbed end] lower early
    foreach iterm [clock_pins $inst] {
      $iterm disconnect
      $iterm connect $lower
    }
    estimate_parasitics -placement
    puts "clock: [$inst getName] read [format %.3f $slew] ns of clock slew, moved down to [$lower getName], [format %.2f $early] ns ahead of its registers"
    set slew [sram_slew $inst]
  }
  puts "clock: [$inst getName] clock slew [format %.3f $slew] ns"
}

# Route the branches below the synthesized clock gates by the default rule. With the tree builder's
# rule on their upper levels, 793 more nets took double spacing in the densest rows, and global
# routing detoured short nets there up to ten times their length.
proc gated_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      lappend nets {*}[gated_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

set default_rule 0
foreach inst [insts_of_masters {sg13g2_slgcp_1}] {
  if {[string match *u_cell [$inst getName]]} {
    continue
  }
  foreach net [gated_nets [[$inst findITerm GCLK] getNet]] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr default_rule
    }
  }
}
puts "clock: $default_rule nets below the synthesized clock gates routed by the default rule"
