# Hand-off views

source $::env(FLOW_DIR)/lib/common.tcl

# Load one corner and one mode a session. With several corners loaded, the fast timing view would take
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corners [list $corner]
set ::clock_tree_built 1
file mkdir $build_dir/handoff

# Write the timing view from the functional constraints without their driving cell. With the driving
# cell on the clock port, every arc from the clock took its delay, 27 ps at the fast corner, which
# the top would count again behind its own clock tree and so read hold too optimistically.
if {$mode eq "model"} {
  set file [open $sdc_files(func)]
  set text [read $file]
  close $file
  if {![regsub -line -all {^set_driving_cell .*$} $text {} model_text]} {
    utl::error FLW 50 "no set_driving_cell in $sdc_files(func)"
  }
  set sdc_files(model) $build_dir/handoff/model.sdc.tmp
  set file [open $sdc_files(model) w]
  puts -nonewline $file $model_text
  close $file
  load_stage 6_final model
  read_spef -corner $corner $build_dir/6_final_$corner.spef
  read_constraints model
  file delete $sdc_files(model)
  write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $build_dir/handoff/${top}_$corner.lib
  file copy -force $build_dir/6_final_$corner.spef $build_dir/handoff/${top}_$corner.spef
  puts "handoff: wrote the $corner timing view and parasitics"
  exit
}

# Write the constraints as resolved on the extracted tree, so they need no helper script
load_stage 6_final $mode
read_spef -corner $corner $build_dir/6_final_$corner.spef
read_constraints $mode
write_sdc -no_timestamp $build_dir/handoff/${top}_${mode}_$corner.sdc

# Report each clock's insertion delay, so that the chip can balance its own clocks against the block's
# Registers at the ports, traced through buffers, hold delay cells and, on inputs, the load enable
# multiplexer that synthesis puts ahead of a register
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc port_register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[repeater $inst] || [string match {sg13g2_mux2_*} [[$inst getMaster] getName]]} {
      lappend found {*}[port_register_loads [[$inst findITerm X] getNet]]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach name [port_register_loads $net] {
        dict set found $name 1
      }
      continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [repeater [$driver getInst]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      dict set found [[$driver getInst] getName] 1
    }
  }
  return [dict keys $found]
}

proc arrival_figures {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set count [llength $pins]
  set minimum [tcl::mathfunc::min {*}$late]
  set maximum [tcl::mathfunc::max {*}$late]
  return [format "%5d %8.3f %8.3f %8.3f %8.3f %8.3f" $count [expr {[tcl::mathop::+ {*}$early] / $count}] \
    $minimum [expr {[tcl::mathop::+ {*}$late] / $count}] $maximum [expr {$maximum - $minimum}]]
}

if {$mode eq "func"} {
  set port_names [port_registers]
  set report [open $build_dir/handoff/${top}_clocks_$corner.txt w]
  puts $report "Clock arrival at the rising edge, $corner corner, extracted (ns)"
  puts $report "Early: mean with the early derate. Late: with the late derate. Spread: late maximum less late minimum."
  puts $report [format "%-9s %-15s %5s %8s %8s %8s %8s %8s" clock sinks count early late_min late late_max spread]
  foreach clock $clocks {
    set flops {}
    set macros {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $pin
      } else {
        lappend flops $pin
        if {[$inst getName] in $port_names} {
          lappend ports $pin
        }
      }
    }
    foreach {kind pins} [list registers $flops SRAMs $macros "port registers" $ports] {
      if {[llength $pins]} {
        puts $report [format "%-9s %-15s %s" $clock $kind [arrival_figures $pins]]
      }
    }
  }
  close $report
  puts "handoff: wrote the clock arrivals at the $corner corner"
}

# Write the abstract, the netlists and the GDS once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/handoff/$top.lef
  write_verilog $build_dir/handoff/$top.v
  write_verilog -include_pwr_gnd $build_dir/handoff/${top}_pg.v
  file copy -force $build_dir/6_final.gds $build_dir/handoff/$top.gds
  puts "handoff: wrote the abstract, netlists and GDS"
}
