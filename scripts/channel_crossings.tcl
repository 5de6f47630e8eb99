# Nets across the macro rows

set flow_dir flow
source $flow_dir/nprach/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $::env(CROSSINGS_DB)
set block [ord::get_db_block]

proc macro_bbox {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  puts "crossings: FAIL no macro matches $pattern"
  exit 1
}

# Channels A and B west of the corridor, from the macro rows
set a_y0 [[macro_bbox {^g_bank\\?\[0\\?\]\.}] yMax]
set a_y1 [[macro_bbox {^g_bank\\?\[3\\?\]\.}] yMin]
set b_y0 [[macro_bbox {^g_bank\\?\[6\\?\]\.}] yMax]
set b_y1 [[macro_bbox {^g_hop_bank\\?\[0\\?\]\.}] yMin]
set corridor_x0 [[macro_bbox {^g_bank\\?\[4\\?\]\.}] xMax]

# Count signal nets of up to 40 pins with cells in both channels
set crossing 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > 40} {
    continue
  }
  set in_a 0
  set in_b 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {$x >= $corridor_x0} {
      continue
    }
    if {$y >= $a_y0 && $y < $a_y1} {
      set in_a 1
    } elseif {$y >= $b_y0 && $y < $b_y1} {
      set in_b 1
    }
  }
  if {$in_a && $in_b} {
    incr crossing
  }
}
puts "crossings: $crossing nets with cells in both channels west of the corridor"

# Count the sample input's sample_count registers in channel B
set registers 0
set in_b 0
foreach inst [$block getInsts] {
  if {[string match {u_sample_input.sample_count*} [$inst getName]]} {
    incr registers
    if {[lindex [$inst getLocation] 1] >= $b_y0} {
      incr in_b
    }
  }
}
puts "crossings: $in_b of $registers sample_count registers in channel B"
