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
set metal5_spacing [expr {$metal5_pitch / 2.0 - $metal5_width}]
set topmetal1_spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the core in a grid of their own, because rails and straps in one grid run parallel and fail the channel repair
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -spacing $metal5_spacing -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid straps -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Carry the Metal5 straps across each SRAM's supply pins in a macro grid of its own. A macro grid
# counts its offset from the macro's lower edge, so each one is shifted back onto the core's strap
# positions. Straps off those positions cross the rails' via stacks to TopMetal1 and short them.
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set sram_grids 0
foreach macro [insts_of_masters $macro_masters] {
  set macro_y0 [ord::dbu_to_microns [[$macro getBBox] yMin]]
  set offset [expr {fmod($core_y0 + $metal5_offset - $macro_y0, $metal5_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $metal5_pitch}]
  }
  if {$offset < $metal5_width} {
    set offset [expr {$offset + $metal5_pitch}]
  }
  set grid sram_[incr sram_grids]

  # Quote the name, since pdngen takes a regular expression
  set pattern ^[regsub -all {\W} [$macro getName] {\\&}]\$
  define_pdn_grid -name $grid -macro -instances [list $pattern] -grid_over_boundary
  add_pdn_stripe -grid $grid -layer Metal5 -width $metal5_width -spacing $metal5_spacing -pitch $metal5_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# Hold Metal5 out of the keep-out while the straps are drawn, and release it after
set keepout_metal5 [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] {*}[box_um $keepout_x0 $keepout_y0 $die_x1 $die_y1]]
pdngen
odb::dbObstruction_destroy $keepout_metal5
