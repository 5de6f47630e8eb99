# Routed-database repair procedures

set fanout_max 8

# Pins of every signal and clock net, to find the nets that a repair rewired without touching their cells
proc net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

proc rewired_nets {snapshot} {
  set nets {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  return $nets
}

# Legalize with every cell that the repair left alone held, so only new and resized cells move
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Route the changed nets, then route the nets of any remaining violation again from scratch, twice
# at most. A new cell can land under the wires of a net that the repair left alone, and the router
# does not rip up such a net by itself.
proc route_changed {report} {
  global fix_route_iterations
  detailed_route -droute_end_iter $fix_route_iterations -output_drc $report -verbose 1
  for {set round 1} {$round <= 2} {incr round} {
    set nets [violation_nets $report]
    if {![llength $nets]} {
      break
    }
    puts "eco: routing the [llength $nets] nets of the remaining violations again"
    destroy_wires $nets
    detailed_route -droute_end_iter $fix_route_iterations -output_drc $report -verbose 1
  }
}

# Route again the nets that a repair changed or rewired, since a removed buffer leaves its old wires on
# the nets it joined, then repair the antennas of the rerouted nets
proc nets_to_reroute {before before_nets} {
  set changed [changed_nets $before]
  foreach net [rewired_nets $before_nets] {
    if {$net ni $changed} {
      lappend changed $net
    }
  }
  return $changed
}

proc reroute_changed {mode before before_nets report antenna_report} {
  set changed [nets_to_reroute $before $before_nets]
  destroy_wires $changed
  puts "eco: rerouting [llength $changed] nets"
  global_route -end_incremental
  if {![llength $changed]} {
    return
  }
  route_changed $report
  repair_antennas -iterations 5
  check_placement -verbose
  route_changed $report

  # Split the nets that the new diodes took over the fanout limit, since sign-off counts a diode as a
  # load. One round of repair_antennas put a diode beside each of seven gates on a net of eight loads.
  if {[llength [crowded_nets]]} {
    set before [cell_snapshot]
    set before_nets [net_snapshot]
    global_route -start_incremental
    # A block that estimates changed nets beside extraction sets its source again here: after the
    # incremental route the resizer built this repair's nets from global routes, and stopped on a
    # net whose route did not reach its pins (RSZ-0074)
    run_hook extracted
    repair_electrical $mode
    legalize_changed $before
    set changed [nets_to_reroute $before $before_nets]
    destroy_wires $changed
    puts "eco: rerouting [llength $changed] nets after splitting nets over the fanout limit"
    global_route -end_incremental
    route_changed $report
    run_hook split_routed
  }
  check_antennas -report_file $antenna_report
}

# Signal nets with diodes and more loads than the fanout limit
proc crowded_nets {} {
  global fanout_max
  set crowded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          incr diodes
        }
      }
    }
    if {$diodes && $loads > $fanout_max} {
      puts "eco: [$net getName] has $loads loads with $diodes diodes"
      lappend crowded $net
    }
  }
  return $crowded
}
