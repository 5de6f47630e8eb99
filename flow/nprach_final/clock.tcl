# NPRACH final revision clock tree

# The base revision's tree, built the same way
source $flow_dir/nprach/clock.tcl

# Route the clock nets under the default rule. With the tree builder's non-default rule on 153 clock
# nets, the incremental global router of the repair at global route stopped on a vertical edge usage
# of 65534 (GRT-0229): its usage for non-default nets is taken off at a different cost than it was
# added, and the 16-bit count went below zero.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "clock: $ndr_nets clock nets routed under the default rule"
