# Global routing stage

source $::env(FLOW_DIR)/lib/common.tcl

set ::clock_tree_built 1
load_stage 4_cts
set_dont_use $synth_dont_use

# Time the routes with the wire capacitance that extraction gives, in pF/um, fitted on 71,792 routed
# nets of a trial layout (nominal: Metal2 0.112, Metal3 0.152, Metal4 0.178, Metal5 0.181 fF/um), with
# the kit's spread of 1.12 at the slow corner and 0.88 at the fast one. The platform's figures put
# Metal5 at half its extracted value, which hid 1.75 ns of setup on the long nets until extraction.
foreach {layer nominal} {Metal2 1.12E-04 Metal3 1.52E-04 Metal4 1.78E-04 Metal5 1.81E-04} {
  foreach {corner spread} {slow 1.12 fast 0.88} {
    set_layer_rc -layer $layer -capacitance [expr {$nominal * $spread}] -corner $corner
  }
}

# Free the delay cells for hold repair. One sg13g2_dlygate4sd3_1 stands in for about four buffers on the
# SRAM inputs, whose hold time is 0.36 to 0.58 ns at the fast corner.
unset_dont_use [get_lib_cells sg13g2_dlygate*]

# Split each tie net into groups of at most 8 loads, the kit's fanout limit, each with its own tie cell
# at the group's centre. Synthesis leaves one tie cell for the whole core, and the 6,433 unused reset
# pins on it stall the antenna check for over 15 minutes. repair_tie_fanout ignores -max_fanout here
# and gives every load its own cell (8,244 cells, 2.5% of the free area).
set block [ord::get_db_block]
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach cell_port [list $tie_high $tie_low] {
    lassign $cell_port cell port
    if {$master eq $cell} {
      lappend tie_nets [[$inst findITerm $port] getNet] $cell $port
    }
  }
}

proc tie_group {cell port group x y} {
  global tie_cells
  set block [ord::get_db_block]
  set group_net [odb::dbNet_create $block ${cell}_net_$tie_cells]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${cell}_split_$tie_cells]
  [$tie findITerm $port] connect $group_net
  foreach load $group {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $group_net
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr tie_cells
}

proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign $load x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Tie cell place for SRAM pins: a row's height outside the macro edge that the pins lie on
proc macro_tie_place {macro group} {
  lassign [group_centre $group] x y
  set box [$macro getBBox]
  set row_height [ord::microns_to_dbu 3.78]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    return [list $x [expr {[$box yMin] - 2 * $row_height}]]
  }
  return [list $x [expr {[$box yMax] + $row_height}]]
}

# Tie SRAM inputs apart from the registers, in runs of at most 8 neighbouring pins along the macro
# edge within 40 um. A group placed by the macro's origin put one tie cell 480 um from its pins,
# which gave 1.9 ns of slew at the slow corner.
set tie_span_max [ord::microns_to_dbu 40.0]
set tie_cells 0
set macro_tie_cells 0
foreach {net cell port} $tie_nets {
  set loads {}
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] - x y
      dict lappend macro_pins $inst [list $x $y $iterm]
    } else {
      lassign [$inst getLocation] x y
      lappend loads [list [expr {$y / 50000}] [expr {($y / 50000) % 2 ? -$x : $x}] $x $y $iterm]
    }
  }
  dict for {macro pins} $macro_pins {
    set group {}
    foreach pin [lsort -integer -index 0 $pins] {
      if {[llength $group] == 8 || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $tie_span_max)} {
        tie_group $cell $port $group {*}[macro_tie_place $macro $group]
        incr macro_tie_cells
        set group {}
      }
      lappend group $pin
    }
    tie_group $cell $port $group {*}[macro_tie_place $macro $group]
    incr macro_tie_cells
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set keep [expr {[llength [$net getBTerms]] ? 0 : 8}]
  for {set first $keep} {$first < [llength $loads]} {incr first 8} {
    set group {}
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      lappend group [lrange $load 2 4]
    }
    tie_group $cell $port $group {*}[group_centre $group]
  }

  # Remove a tie cell whose loads have all moved, since the router stops on a pin that no guide reaches
  if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}
global_connect
puts "route: split the tie nets over $tie_cells new tie cells, $macro_tie_cells of them at the SRAM pins"

# Put a diode beside every SRAM input and beside every gate that an SRAM drives. The macro abstracts
# carry no antenna areas, so check_antennas cannot see the gates inside the macros or their drivers.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [insts_of_masters $macro_masters] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set beside {}
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend beside [list $x $y]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          lappend beside [[$load getInst] getLocation]
        }
      }
    }
    foreach location $beside {
      set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
      [$diode findITerm A] connect $net
      $diode setLocation {*}$location
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "route: placed $diodes diodes at the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# Global route with the layer adjustments that keep Metal2 free for pin access
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook grt_start
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# Repair slew, capacitance, setup and hold on the routed estimate at both corners. Routed nets across
# channel A reach 270 fF, which the placement estimate does not show. The repair runs inside an
# incremental global route, so every net it changes is routed again and timed on its new route.
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical func

# Buffer every net longer than 600 um. A net from channel A to channel B goes round the macro rows,
# so its route is two to three times its span, and one buf_2 drove 626 fF on such a net here.
set controls [get_ports $test_controls]
unset_case_analysis $controls
repair_design -max_wire_length 600 -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis $test_value(func) $controls

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental

# Repair antennas, which places and routes its own diodes
repair_antennas -iterations 5
check_placement -verbose

# Repair setup once more on the final routes, which the hold buffers and diodes have changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose
run_hook grt_end
check_supplies
estimate_parasitics -global_routing
report_stage 5_1_grt slow
report_to 5_1_grt_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 3
  report_worst_slack -min
}
save_stage 5_1_grt
