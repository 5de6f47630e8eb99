# NPRACH power grid

# Join cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails fed from the TopMetal1 straps, which are the block's supply pins
set topmetal1_spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins with Metal5 straps inside each macro. Metal5 stays off the rows, since a
# strap over a rail puts a second TopVia1 array on the rail's via stack (TV1.a) or, over a rail of the
# other supply, shorts it.
set metal5_spacing [expr {$metal5_pitch / 2.0 - $metal5_width}]
define_pdn_grid -name sram -macro -cells $macro_masters
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -spacing $metal5_spacing -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
