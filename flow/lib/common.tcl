# Flow library common procedures

set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/$::env(DESIGN)/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports

proc read_views {} {
  global tech_lef cell_lef sram_dir macro_masters corners corner_cell_lib corner_macro_suffix
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $corner_cell_lib($corner)
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$corner_macro_suffix($corner).lib
    }
  }
}

proc set_parasitics_estimate {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  run_hook wire_rc
}

# Run a block's own step at a named point of a stage, where the block's folder has one
proc run_hook {name} {
  global flow_dir
  set file $flow_dir/$::env(DESIGN)/hooks/$name.tcl
  if {![file exists $file]} {
    return 0
  }
  uplevel #0 [list source $file]
  puts "flow: ran the $name step of $::env(DESIGN)"
  return 1
}

# Stop at any STA warning, because a name that matches nothing is only a warning there.
proc read_constraints {mode} {
  global sdc_files
  utl::teeStringBegin
  read_sdc $sdc_files($mode)
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    utl::error FLW 1 "constraints of mode $mode: [join $warnings {; }]"
  }
  puts "flow: read the $mode constraints"
}

proc check_constraints {stage} {
  global build_dir
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  set report [open $build_dir/reports/${stage}_check_setup.txt w]
  puts $report $text
  close $report
  if {[regexp {Warning:} $text]} {
    utl::error FLW 2 "check_setup found unconstrained or unclocked paths, see reports/${stage}_check_setup.txt"
  }
  puts "flow: check_setup clean"
}

proc load_stage {name {mode func}} {
  global build_dir
  read_views
  read_db $build_dir/$name.odb
  read_constraints $mode
  set_parasitics_estimate
  puts "flow: loaded $name"
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
  puts "flow: wrote $build_dir/$name.odb"
}

proc report_to {file script} {
  global build_dir
  utl::redirectFileBegin $build_dir/reports/$file
  uplevel 1 $script
  utl::redirectFileEnd
}

proc insts_of_masters {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc supply_pins_unconnected {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $missing
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      utl::error FLW 3 "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 6 "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "flow: [llength $macros] macros placed legally"
}

proc check_supplies {{floorplanning 0}} {
  global_connect
  set missing [supply_pins_unconnected]
  if {[llength $missing]} {
    utl::error FLW 7 "[llength $missing] supply pins are not on a supply net, first [lindex $missing 0]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "flow: every supply pin is connected"
}

proc keepout_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Count cells for utilization: buffers, tree and scan in, fill out
proc design_figures {} {
  set block [ord::get_db_block]
  set to_um2 [expr {1.0 / pow([$block getDbUnitsPerMicron], 2)}]
  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] * $to_um2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] * $to_um2}]
  set free [expr {$core_area - $macro_area - [keepout_area]}]
  return [dict create cells $cells buffers $buffers cells_without_buffers [expr {$cells - $buffers}] \
    cell_area_um2 $cell_area macro_area_um2 $macro_area core_area_um2 $core_area free_area_um2 $free \
    utilization_pct [expr {100.0 * $cell_area / $free}]]
}

proc report_stage {stage corner} {
  global build_dir named_paths macro_masters
  set scene [sta::find_scene $corner]
  set figures [design_figures]
  dict set figures wns_ns [expr {1e9 * min(0.0, [sta::worst_slack_scene $scene max])}]
  dict set figures tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]

  set summary [open $build_dir/reports/${stage}_summary.txt w]
  dict for {key value} $figures {
    set line [format "%-22s %s" $key [expr {[string is integer $value] ? $value : [format %.3f $value]}]]
    puts $summary $line
    puts "report: $line"
  }
  close $summary

  report_to ${stage}_timing.txt {
    puts "Setup at the $corner corner"
    report_checks -path_delay max -scenes $corner -sort_by_slack -fields {slew capacitance fanout} -digits 3
    puts "\nWorst endpoints"
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 3
    puts "\nSRAM reads"
    foreach inst [insts_of_masters $macro_masters] {
      report_checks -path_delay max -scenes $corner -from [get_cells [$inst getName]] -format end -digits 3
    }
    foreach {label spec} $named_paths {
      set arguments {}
      foreach {option pattern} $spec {
        lappend arguments $option [get_cells -quiet -regexp $pattern]
      }
      puts "\n$label"
      if {[llength [lindex $arguments 1]] && [llength [lindex $arguments 3]]} {
        report_checks -path_delay max -scenes $corner {*}$arguments -fields {slew capacitance fanout} -digits 3
      } else {
        puts "no registers match $spec"
      }
    }
    puts "\nElectrical"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts "report: timing in reports/${stage}_timing.txt"
}

proc write_picture {stage} {
  global build_dir tech_lef cell_lef sram_dir macro_masters flow_dir
  write_def $build_dir/$stage.def
  set keepout {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set keepout [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
  }
  set lefs [list $tech_lef $cell_lef]
  foreach master $macro_masters {
    lappend lefs $sram_dir/lef/$master.lef
  }
  exec klayout -zz -r $flow_dir/lib/image.py -rd def_file=$build_dir/$stage.def -rd image_file=$build_dir/$stage.png \
    -rd width=1200 -rd keepout=$keepout -rd lefs=[join $lefs ,] >@ stdout 2>@ stderr
  file delete $build_dir/$stage.def
}

# The resizer leaves nets under case analysis alone, so the test controls are freed while it buffers them
proc repair_electrical {mode} {
  global slew_margin cap_margin test_controls test_value
  set controls [get_ports $test_controls]
  unset_case_analysis $controls
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis $test_value($mode) $controls
}

# Look through the buffers that timing-driven placement may have inserted
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_through_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

# Registers driven by or driving a macro's signal pins
proc flops_on_pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set others [loads_through_buffers $net]
    } else {
      set others [list [driver_through_buffers $net]]
    }
    foreach other $others {
      if {$other eq "NULL"} {
        continue
      }
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] isSequential] && [[$other getMTerm] getName] in {D Q}} {
        dict set found [$other_inst getName] $other_inst
      }
    }
  }
  return [dict values $found]
}

# Box in um of the first macro whose name matches a regular expression
proc macro_box {pattern} {
  foreach inst [insts_of_masters $::macro_masters] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  utl::error FLW 30 "no macro matches $pattern"
}

# Extract a saved stage's wires in a session of its own and read them into each corner. Extraction drops
# the router's minimum-area patches from the database, so it never runs in a session that saves. The slow
# and fast corners take the kit's capacitance spread about the nominal rules (1.12 and 0.88), as sign-off
# does, so the flow repairs against the same figures.
proc read_extracted_parasitics {name} {
  global build_dir corners corner_capacitance flow_dir
  set ::env(EXTRACT_STAGE) $name
  exec openroad -no_init -no_splash -exit -log $build_dir/logs/${name}_extract.log $flow_dir/lib/extract.tcl >@ stdout 2>@ stderr
  set file [open $build_dir/$name.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $corner_capacitance($corner) PF" scaled_text]} {
      utl::error FLW 41 "no capacitance unit of 1 PF in $name.spef"
    }
    set scaled [open $build_dir/${name}_$corner.spef w]
    puts -nonewline $scaled $scaled_text
    close $scaled
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
  puts "flow: read the extracted parasitics of $name"
  run_hook extracted
}

# Master and place of every cell, to find what a repair changed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [cell_state $inst]
  }
  return $snapshot
}

proc changed_nets {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Signal and clock nets named in a router violation report
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {- sources} [regexp -all -inline -line {srcs:\s*(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      regsub {^net:} $source {} name
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
  }
  return [dict values $nets]
}
