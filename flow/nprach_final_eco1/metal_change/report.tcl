# Metal-only change 1: final reports

source $::env(FLOW_DIR)/lib/common.tcl

set ::clock_tree_built 1
load_stage 6_final
write_picture 6_final

# Extract and report at both corners, as the final stage does
read_extracted_parasitics 6_final
read_constraints func
report_stage 6_final slow
report_to 6_final_hold.txt {
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3
}

# Report every path through a used spare, at the slow and fast corners
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend used [$inst getName]
    }
  }
}
report_to 6_final_spare_paths.txt {
  foreach name $used {
    foreach scene {slow fast} {
      set delay [expr {$scene eq "slow" ? "max" : "min"}]
      puts "\n$name, $scene corner"
      report_checks -path_delay $delay -scenes $scene -through [get_cells $name] -fields {slew capacitance} -digits 3
    }
  }
}
puts "report: [llength $used] used spares, paths in reports/6_final_spare_paths.txt"
