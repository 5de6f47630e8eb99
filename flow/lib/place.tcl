# Placement stage

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan
set_dont_use $synth_dont_use

# Global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# Take the placer's buffers off the port nets, so the pins can follow their registers
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [llength [$net getITerms]] == 1} {
        lappend port_buffers [$inst getName]
        set pin [expr {[$iterm isInputSignal] ? "X" : "A"}]
        set next [[$inst findITerm $pin] getNet]
      }
    }
    set net $next
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
puts "place: removed [llength $port_buffers] buffers from port nets"

# Hold capture and port registers next to their pins, then bring the pins to the legalized registers
source $flow_dir/$::env(DESIGN)/regions.tcl
detailed_placement
source $flow_dir/$::env(DESIGN)/pins.tcl
place_port_pins

# Stitch the chains by location, per clock domain
set domains {}
foreach clock $clocks {
  lappend domains $clock $scan_chains($clock)
}
scan_stitch $scan_twins $domains [ord::microns_to_dbu $scan_band]

# A block's spare cells, after stitching and before the repairs and the clock tree
run_hook spares

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_electrical func

# Legalize, then slide the port pins to their registers and legalize their buffers
detailed_placement
align_port_pins
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constraints 3_place

# Reports at the slow corner
estimate_parasitics -placement
report_stage 3_place slow
save_stage 3_place
write_picture 3_place
