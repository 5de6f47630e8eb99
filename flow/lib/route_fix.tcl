# Post-route repair stage

source $::env(FLOW_DIR)/lib/common.tcl

set ::clock_tree_built 1
load_stage 5_route
set_dont_use $synth_dont_use
unset_dont_use [get_lib_cells sg13g2_dlygate*]

# Time the routed wires as extracted
read_extracted_parasitics 5_route
report_stage 5_2_route slow
report_to 5_2_route_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
  report_worst_slack -min
}

# Repair slew, capacitance, setup and hold on the extracted wires
set before [cell_snapshot]

# Give every SRAM input that a tie cell drives a tie cell of its own, beside the pin. A shared tie cell
# gave the SRAM BIST inputs 1.85 ns of slew at the slow corner against their limit of 0.595 ns, and
# the resizer does not buffer tie nets.
set block [ord::get_db_block]
set tie_fixed_nets {}
set sram_ties 0
set tie_distance_max 20.0
foreach macro [insts_of_masters $macro_masters] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set tie_master [[$driver getInst] getMaster]
    if {![string match sg13g2_tie* [$tie_master getName]]} {
      continue
    }

    # Keep a tie cell that already serves this pin alone from close by. The tie split before global
    # routing places a cell at the centre of its group, which for one group was 480 um from its pin.
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [[$driver getInst] getLocation] tie_x tie_y
    if {[llength [$net getITerms]] == 2 && abs($pin_x - $tie_x) + abs($pin_y - $tie_y) <= [ord::microns_to_dbu $tie_distance_max]} {
      continue
    }
    dict set tie_fixed_nets [$net getName] $net
    set tie_net [odb::dbNet_create $block sram_tie_net_$sram_ties]
    set tie [odb::dbInst_create $block $tie_master sram_tie_$sram_ties]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    lassign [$iterm getAvgXY] - x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr sram_ties
  }
}

# Remove the tie cells left without a load, since the router stops on a pin that no guide reaches
set unloaded_ties 0
dict for {name net} $tie_fixed_nets {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    dict unset tie_fixed_nets $name
    incr unloaded_ties
  }
}
global_connect
puts "fix: gave $sram_ties SRAM inputs a tie cell of their own, removed $unloaded_ties tie cells left without a load"
set_routing_layers -signal $route_layers -clock $route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_electrical func
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin

# Legalize with every cell that the repair left alone held, so only new and resized cells move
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

# Route again the nets of new, resized and moved cells, and the tie nets that lost loads
set changed [concat [changed_nets $before] [dict values $tie_fixed_nets]]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "fix: rerouting [llength $changed] nets"
global_route -end_incremental

# Route the changed nets, then route the nets of any remaining violation again from scratch, twice
# at most. A new cell can land under the wires of a net that the repair left alone, and the router
# does not rip up such a net by itself.
proc route_changed {} {
  global build_dir fix_route_iterations
  set report $build_dir/reports/5_3_fix_drc.rpt
  detailed_route -droute_end_iter $fix_route_iterations -output_drc $report -verbose 1
  for {set round 1} {$round <= 2} {incr round} {
    set nets [violation_nets $report]
    if {![llength $nets]} {
      break
    }
    puts "fix: routing the [llength $nets] nets of the remaining violations again"
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -droute_end_iter $fix_route_iterations -output_drc $report -verbose 1
  }
}
route_changed

# Repair the antennas of the rerouted nets
repair_antennas -iterations 5
check_placement -verbose
route_changed
check_antennas -report_file $build_dir/reports/5_3_antennas.rpt
check_supplies
save_stage 5_3_fix
