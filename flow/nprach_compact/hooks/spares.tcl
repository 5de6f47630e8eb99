# Chain ends on the free clock tree, then the spare cells as in the final revision

# Give every chain of clk a head and a tail on the ungated tree. Sign-off counts the chain ends among the
# registers on port paths, whose clock arrivals must lie within 0.5 ns of their mean, and a gated branch
# is padded or left early by the tree builder: in the level's first routed run a chain head behind lane 3's
# clock gate arrived 0.684 ns before the mean.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

proc chain_flops {chain} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

# A chain ends on a flop clocked from the free tree, and never on a synchronizer's first stage, whose
# output drives only the D pins of other flops
proc free_end {inst end} {
  global root_net
  if {[[$inst findITerm CLK] getNet] ne $root_net} {
    return 0
  }
  if {$end eq "head"} {
    return 1
  }
  set loads 0
  set data 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    incr loads
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      incr data
    }
  }
  return [expr {$loads == 0 || $data < $loads}]
}

foreach chain $scan_chains(clk) {
  set flops [chain_flops $chain]
  set before [list [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  foreach end {head tail} {
    set order [expr {$end eq "head" ? $flops : [lreverse $flops]}]
    if {[free_end [lindex $order 0] $end]} {
      continue
    }
    set found -1
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      if {[free_end [lindex $order $index] $end]} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      utl::error FLW 140 "chain $chain has no flop on the free clock tree for its $end"
    }
    set order [linsert [lreplace $order $found $found] 0 [lindex $order $found]]
    set flops [expr {$end eq "head" ? $order : [lreverse $order]}]
  }
  scan_connect $chain $flops
  set after [list [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "scan: chain $chain, [llength $flops] flops, ends [join $after { and }][expr {$after eq $before ? "" : ", were [join $before { and }]"}]"
}

source $flow_dir/nprach_final/hooks/spares.tcl
