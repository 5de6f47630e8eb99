# Post-route repair stage

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/eco.tcl

set ::clock_tree_built 1
load_stage 5_route
set_dont_use $synth_dont_use
unset_dont_use [get_lib_cells sg13g2_dlygate*]

# Free the larger scan flops, so that a flop driving a long route can be upsized. A route round a macro
# row reached 0.41 pF against the 0.3 pF of sg13g2_sdfrbpq_1, and a net timed from a SPEF is not rebuffered.
unset_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}]

# Time the routed wires as extracted, and read the constraints again so that the port budgets count
# from the extracted clock tree. Read on the placement estimate, the shift-mode hold of rst_n was
# 0.072 ns here and 0.018 ns at sign-off.
read_extracted_parasitics 5_route
read_constraints func
report_stage 5_2_route slow
report_to 5_2_route_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
  report_worst_slack -min
}

# Repair slew, capacitance, setup and hold on the extracted wires
set before [cell_snapshot]
set before_nets [net_snapshot]

# Give an SRAM input its own tie cell beside the pin when its shared tie net is slow. Global routing ties
# the SRAM inputs in groups of neighbouring pins, but the legalizer can push a tie cell away from the
# crowded macro edge, and the resizer does not buffer tie nets. A tie cell 480 um from its pins gave
# them 1.9 ns of slew at the slow corner against their limit of 0.595 ns.
set block [ord::get_db_block]
set tie_fixed_nets {}
set sram_ties 0
set tie_slew_max 0.3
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
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $tie_slew_max} {
      continue
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    dict set tie_fixed_nets [$net getName] $net
    set tie_net [odb::dbNet_create $block sram_tie_net_$sram_ties]
    set tie [odb::dbInst_create $block $tie_master sram_tie_$sram_ties]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    $tie setLocation $pin_x $pin_y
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

# Repair inside an incremental global route, so every changed net gets a new guide
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_electrical func
if {![run_hook route_setup]} {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $route_hold_margin
run_hook repaired

# Place and route the changes
legalize_changed $before
reroute_changed func $before $before_nets $build_dir/reports/5_3_fix_drc.rpt $build_dir/reports/5_3_antennas.rpt
check_supplies
save_stage 5_3_fix
