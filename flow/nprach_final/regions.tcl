# NPRACH final revision placement regions

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set row_height 3.78

proc box_um {x0 y0 x1 y1} {
  return [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
}

# Read the channels back from the macro rows and the keep-out
lassign [macro_box {^g_bank\\?\[0\\?\]\.}] - - - channel_a_y0
lassign [macro_box {^g_bank\\?\[1\\?\]\.}] - - corridor_x0 -
lassign [macro_box {^g_bank\\?\[2\\?\]\.}] corridor_x1 - - -
lassign [macro_box {^g_bank\\?\[3\\?\]\.}] - channel_a_y1 - bay_y0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout_y0 [ord::dbu_to_microns [[$blockage getBBox] yMin]]
  }
}

# Registers on port nets. A reset port's register is the first stage of its synchronizer, which takes the
# second stage along, so that the synchronizing pair sits beside the pin.
proc port_flops {ports} {
  set found {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set ends [expr {[$bterm getIoType] eq "INPUT" ? [loads_through_buffers $net] : [list [driver_through_buffers $net]]}]
    foreach iterm $ends {
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ni {D Q}} {
        continue
      }
      dict set found [$inst getName] $inst
      if {[get_full_name $port] in {rst_n ring_rst_n}} {
        foreach load [loads_through_buffers [[$inst findITerm Q] getNet]] {
          set next [$load getInst]
          if {[[$next getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
            dict set found [$next getName] $next
            puts "regions: [$inst getName] and [$next getName] beside [get_full_name $port]"
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Shrink a box onto whole sites and rows, since the legalizer cannot use part of one
proc snap_in {box} {
  global core_x0 core_y0 row_height
  lassign $box x0 y0 x1 y1
  set site_width 0.48
  set x0 [expr {$core_x0 + ceil(($x0 - $core_x0) / $site_width - 1e-6) * $site_width}]
  set x1 [expr {$core_x0 + floor(($x1 - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height}]
  set y1 [expr {$core_y0 + floor(($y1 - $core_y0) / $row_height + 1e-6) * $row_height}]
  return [list $x0 $y0 $x1 $y1]
}

proc add_region {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[box_um {*}[snap_in $box]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "regions: $name holds [llength $insts] registers"
}

# Capture rows along each macro's pin edge
foreach inst [insts_of_masters $macro_masters] {
  set bbox [$inst getBBox]
  set x0 [ord::dbu_to_microns [$bbox xMin]]
  set x1 [ord::dbu_to_microns [$bbox xMax]]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[ord::dbu_to_microns [$bbox yMax]] + $macro_halo}]
    set y1 [expr {$y0 + $capture_depth}]
  } else {
    set y1 [expr {[ord::dbu_to_microns [$bbox yMin]] - $macro_halo}]
    set y0 [expr {$y1 - $capture_depth}]
  }
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  add_region capture_$name [list $x0 $y0 $x1 $y1] [flops_on_pins $inst]
}

# Port registers along their edges
set west [list $core_x0 $channel_a_y0 [expr {$core_x0 + $port_register_depth}] $channel_a_y1]
set east [list [expr {$core_x1 - $port_register_depth}] $bay_y0 $core_x1 $keepout_y0]
set south [list [expr {$corridor_x0 + $macro_side_halo}] $core_y0 [expr {$corridor_x1 - $macro_side_halo}] [expr {$core_y0 + $south_port_rows * $row_height}]]
add_region ports_west $west [port_flops [get_ports $pins_west]]
add_region ports_east $east [port_flops [get_ports $pins_east]]
add_region ports_south $south [port_flops [get_ports $pins_south]]
