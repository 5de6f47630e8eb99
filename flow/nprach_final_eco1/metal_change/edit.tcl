# Metal-only change 1: connect the spares

source $::env(FLOW_DIR)/lib/common.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Edits, each a spare pin and the net it joins. A net is named, or given as the net on another
# cell's pin, or is new (new:NAME). Spares sit in the groups nearest the loads that change: group
# 76 beside occ_offset_enable, group 49 beside the read-data bit 0 of the ring node.
#
# occ_offset_enable takes OFFSET_ENABLE and a nonzero OFFSET_LIMIT at the strobe,
# E & (L0 | L1 | L2 | L3 | L4 | L5), from the delayed copies of cfg_offset_enable and
# cfg_offset_limit that the hold repair put ahead of the occasion registers. The MUX2 makes
# L4 | L5 with A1 on its tie-high, and the AOI21 and an inverter give
# (E & (L0 | L1 | L2 | L3)) | (E & (L4 | L5)). The group's OAI21 and XOR2 are left out, because
# clock wires of the release cover their output pins on Metal2.
set spare_edits {
  spare_g076_nor2_0  A  {pin {occ_offset_limit\[0\]$_DFFE_PN0P_/D}}
  spare_g076_nor2_0  B  {pin {occ_offset_limit\[1\]$_DFFE_PN0P_/D}}
  spare_g076_nor2_0  Y  {new eco1_limit_low_zero}
  spare_g076_nor2_1  A  {pin {occ_offset_limit\[2\]$_DFFE_PN0P_/D}}
  spare_g076_nor2_1  B  {pin {occ_offset_limit\[3\]$_DFFE_PN0P_/D}}
  spare_g076_nor2_1  Y  {new eco1_limit_middle_zero}
  spare_g076_nand2_1 A  {new eco1_limit_low_zero}
  spare_g076_nand2_1 B  {new eco1_limit_middle_zero}
  spare_g076_nand2_1 Y  {new eco1_limit_low_set}
  spare_g076_mux2_0  S  {pin {occ_offset_limit\[4\]$_DFFE_PN0P_/D}}
  spare_g076_mux2_0  A0 {pin {occ_offset_limit\[5\]$_DFFE_PN0P_/D}}
  spare_g076_mux2_0  X  {new eco1_limit_high_set}
  spare_g076_nand2_0 A  {new eco1_limit_high_set}
  spare_g076_nand2_0 B  {pin {occ_offset_enable$_DFFE_PN0P_/SCD}}
  spare_g076_nand2_0 Y  {new eco1_high_enable_n}
  spare_g076_inv_1   A  {new eco1_high_enable_n}
  spare_g076_inv_1   Y  {new eco1_high_enable}
  spare_g076_aoi21_0 A1 {new eco1_limit_low_set}
  spare_g076_aoi21_0 A2 {pin {occ_offset_enable$_DFFE_PN0P_/SCD}}
  spare_g076_aoi21_0 B1 {new eco1_high_enable}
  spare_g076_aoi21_0 Y  {new eco1_offset_enable_n}
  spare_g076_inv_0   A  {new eco1_offset_enable_n}
  spare_g076_inv_0   Y  {new eco1_offset_enable}
}

# The ID register reads 0x4E500003. Bit 0 of the read data, which the ring node loads into
# reg_write_data[8] at byte 3, also rises at address 0. The NOR2 and MUX2 take over the NAND2 that
# selects that bit, with the address-0 decode of the ID's other bits as a second term; the MUX2's
# A0 stays on its tie-high. The group's OAI21 would do it in one cell, but a clock wire of the
# release covers its output pin on Metal2.
lappend spare_edits \
  spare_g049_nor2_1 A  {pin _092637_/A} \
  spare_g049_nor2_1 B  {pin _092623_/C1} \
  spare_g049_nor2_1 Y  {new eco1_read_bit0_zero} \
  spare_g049_mux2_0 S  {pin _092637_/B} \
  spare_g049_mux2_0 A1 {new eco1_read_bit0_zero} \
  spare_g049_mux2_0 X  {new eco1_read_bit0_n}

# Neighbours whose held wires leave a used spare pin no access: they are routed again with the
# changed nets. No clock net is ever released.
set released_nets {net11331 net14509}

# Functional pins moved to the new nets; their old nets keep their other pins
set load_edits {
  {occ_offset_enable$_DFFE_PN0P_} D  eco1_offset_enable
  _092638_                         B1 eco1_read_bit0_n
}

# Resolve a net of the edit list
proc edit_net {spec} {
  set block [ord::get_db_block]
  lassign $spec kind name
  if {$kind eq "new"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    return $net
  }
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "no cell $inst_name in the start database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 102 "$name is on no net"
  }
  return $net
}

# Record every net of a pin before it moves
set changed {}
proc mark_changed {net} {
  global changed
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set changed [$net getName] 1
  }
}

# Resolve every net first, so that a pin moved by an earlier edit cannot change a later lookup
set resolved {}
foreach {inst_name pin_name spec} $spare_edits {
  lappend resolved $inst_name $pin_name [edit_net $spec]
}

# Connect the spares
set report [open $build_dir/reports/6_1_edits.txt w]
puts $report [format "%-22s %-4s %-32s %s" spare pin net "pin left"]
set used {}
foreach {inst_name pin_name net} $resolved {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_g* $inst_name]} {
    utl::error FLW 103 "$inst_name is not a spare of the start database"
  }
  $inst setDoNotTouch 0
  dict set used $inst_name [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  set left [expr {$old eq "NULL" ? "open" : [$old getName]}]
  mark_changed $old
  mark_changed $net
  $iterm disconnect
  $iterm connect $net
  puts $report [format "%-22s %-4s %-32s %s" $inst_name $pin_name [$net getName] $left]
}

# Move the loads
foreach {inst_name pin_name net_name} $load_edits {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  mark_changed $old
  mark_changed $net
  $iterm disconnect
  $iterm connect $net
  puts $report [format "%-22s %-4s %-32s %s" $inst_name $pin_name $net_name [$old getName]]
}

# Leave open the gate outputs that lost every load, as the unused spares' are. A tie cell that lost its
# loads stays in place on its net, because a cell with no connection at all drops out of the netlist
# that sign-off compares, where it counts as removed.
set opened {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
    puts $report "tie cell [[$iterm getInst] getName] left without a load on $name"
    continue
  }
  puts $report "output [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left open, net $name removed"
  lappend opened $name
  $iterm disconnect
  odb::dbNet_destroy $net
  dict unset changed $name
}

# Destroy the wires of every net whose pins changed, and of the released neighbours, for the router
foreach name $released_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    utl::error FLW 104 "released net $name is not a signal net of the start database"
  }
  dict set changed $name 1
}
set changed_names [lsort [dict keys $changed]]
foreach name $changed_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "spares used: [dict size $used]"
dict for {name master} $used {
  puts $report "  $name $master"
}
puts $report "neighbours released: [join $released_nets {, }]"
puts $report "nets routed: [llength $changed_names]"
foreach name $changed_names {
  puts $report "  $name [llength [[$block findNet $name] getITerms]] pins"
}
close $report

set file [open $build_dir/6_1_changed_nets.txt w]
puts $file [join $changed_names \n]
close $file
set file [open $build_dir/6_1_removed_nets.txt w]
puts $file [join $opened \n]
close $file
puts "eco: [dict size $used] spares used, [llength $changed_names] nets to route"

save_stage 6_1_edit
write_def $build_dir/6_1_edit.def
