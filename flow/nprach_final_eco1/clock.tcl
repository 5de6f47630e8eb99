# As in the final revision: the same outline, pins, macros, grid and flow

source $flow_dir/nprach_final/clock.tcl

# Balance the clk port registers. Sign-off holds every register on a path from or to a timed port of
# clk within 0.5 ns of their mean clock arrival at each corner. The set holds the first and last flop
# of each scan chain (scan_in to SI and Q to scan_out are port paths of the functional mode), and
# where those fall behind a clock gate with a deep branch they arrive late: the first layout of this
# level with the leakage rule across band edges put u_sample_input.g_buffer[7].entry_i[46], the head
# of a chain behind stream 7's buffer gate, 0.357 ns after the mean here and 0.570 ns after it at
# sign-off. A late register moves up its branch, one buffer at a time, within its own gated branch;
# an early one gets a buffer of its own in front of its clock pin.

# Largest distance of a port register's arrival from their mean that the step leaves, at placement
# estimates and the slow corner (the first layout's 0.357 ns here read 0.570 ns at sign-off)
set port_skew_target 0.15

# Clock pins of the registers that a timed path of the functional mode joins to a port other than a clock
proc port_clock_pins {} {
  set names {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set pin [get_property $end endpoint]
    if {$clock ne "NULL" && [get_name $clock] eq "clk" && ![get_property $pin is_port]} {
      regsub {/[^/]+$} [get_full_name $pin] {} name
      dict set names $name 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $end startpoint_clock]
    set pin [get_property $end startpoint]
    if {$clock ne "NULL" && [get_name $clock] eq "clk" && ![get_property $pin is_port]} {
      regsub {/[^/]+$} [get_full_name $pin] {} name
      dict set names $name 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc port_arrivals {pins} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $pins {
    dict set arrivals $pin [clock_arrival $pin]
  }
  return $arrivals
}

proc arrival_mean {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

proc arrival_spread {arrivals} {
  set mean [arrival_mean $arrivals]
  set worst 0.0
  dict for {pin time} $arrivals {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  return $worst
}

# The next net up a register's branch: the input net of the buffer that drives it, never past a clock
# gate or the root; and the first such net with room for one more sink under the fanout limit
proc branch_parent {net} {
  global cts_cluster_size
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return "NULL"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return "NULL"
    }
    if {[sink_count $net] < $cts_cluster_size} {
      return $net
    }
  }
}

# A buffer of the port step's own, placed at a location, that drives a register's clock pin from a net
proc port_buffer {iterm net location master} {
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ name
  while {[$block findInst clkbuf_port_$name] ne "NULL"} {
    append name _
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_port_$name]
  set output [odb::dbNet_create $block clknet_port_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set port_pins [port_clock_pins]
set arrivals [port_arrivals $port_pins]
puts "clock: [llength $port_pins] clk port registers, mean [format %.3f [arrival_mean $arrivals]] ns, spread [format %.3f [arrival_spread $arrivals]] ns"
set stuck {}
set moves 0
while {$moves < 50} {
  # The register farthest from the mean that can still move
  set mean [arrival_mean $arrivals]
  set worst ""
  set worst_offset 0.0
  dict for {pin time} $arrivals {
    set offset [expr {$time - $mean}]
    if {$pin ni $stuck && abs($offset) > $port_skew_target && abs($offset) > abs($worst_offset)} {
      set worst $pin
      set worst_offset $offset
    }
  }
  if {$worst eq ""} {
    break
  }
  set iterm [sta::sta_to_db_pin $worst]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$worst_offset > 0} {
    set mover $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_port_* [[$driver getInst] getName]]} {
      # Already behind a buffer of its own from the net above: go on from that net
      set target "NULL"
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    } else {
      set target [branch_parent $net]
    }
    if {$target eq "NULL" && $driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
      # At the top of its gated branch: move the clock gate up the tree above it, with all its registers
      set mover [[$driver getInst] findITerm CLK]
      set net [$mover getNet]
      set target [branch_parent $net]
    }
    if {$target eq "NULL"} {
      lappend stuck $worst
      puts "clock: [$inst getName] is [format %.3f $worst_offset] ns late and has no net above it"
      continue
    }
    $mover disconnect
    $mover connect $target
    set undo [list $mover $net "NULL"]
    set loaded [list $target]
    if {$mover eq $iterm} {
      set step "moved up to [$target getName]"
    } else {
      set step "its gate [[$mover getInst] getName] moved up to [$target getName]"
    }
    estimate_parasitics -placement
    set slew [clock_net_slew $target]
    if {$mover eq $iterm && $slew >= $clock_slew_max} {
      # Too slow a clock there for one more sink, as on a clock gate's own net: drive the register from a
      # buffer of its own on that net, beside the net's driver
      set target_driver [$target getFirstOutput]
      set location [$inst getLocation]
      if {$target_driver ne "NULL"} {
        set location [[$target_driver getInst] getLocation]
      }
      set buffer [port_buffer $iterm $target $location $cts_tree_buffer]
      set undo [list $iterm $net $buffer]
      set loaded [list $target [[$buffer findITerm X] getNet]]
      set step "given buffer [$buffer getName] on [$target getName] ([format %.3f $slew] ns of slew there without it)"
    }
  } else {
    set buffer [port_buffer $iterm $net [$inst getLocation] $cts_sink_buffer]
    set undo [list $iterm $net $buffer]
    set loaded [list $net [[$buffer findITerm X] getNet]]
    set step "given buffer [$buffer getName]"
  }
  set arrivals [port_arrivals $port_pins]
  set offset [expr {[dict get $arrivals $worst] - [arrival_mean $arrivals]}]
  set slew [tcl::mathfunc::max {*}[lmap loaded_net $loaded {clock_net_slew $loaded_net}]]
  if {abs($offset) >= abs($worst_offset) || $slew >= $clock_slew_max} {
    # No better, or too slow a clock on a net it loads: put it back and leave it
    lassign $undo iterm net buffer
    $iterm disconnect
    $iterm connect $net
    if {$buffer ne "NULL"} {
      set buffer_net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
    }
    lappend stuck $worst
    set arrivals [port_arrivals $port_pins]
    puts "clock: [$inst getName] [format %+.3f $worst_offset] ns, no better when $step ([format %+.3f $offset] ns, [format %.3f $slew] ns of slew), left"
    continue
  }
  incr moves
  puts "clock: [$inst getName] [format %+.3f $worst_offset] ns, $step, now [format %+.3f $offset] ns, [format %.3f $slew] ns of slew"
}
puts "clock: clk port registers after $moves moves: mean [format %.3f [arrival_mean $arrivals]] ns, spread [format %.3f [arrival_spread $arrivals]] ns"

# Worst slew at a clock sink after the step, on the placement estimate at the slow corner
estimate_parasitics -placement
set worst_slew 0.0
set worst_net ""
foreach clock_net [[ord::get_db_block] getNets] {
  if {[$clock_net getSigType] eq "CLOCK"} {
    set slew [clock_net_slew $clock_net]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_net [$clock_net getName]
    }
  }
}
puts "clock: worst clock sink slew [format %.3f $worst_slew] ns, on $worst_net"
