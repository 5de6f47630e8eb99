# Broken copy of the final revision's placed database for the floorplan check's spare cell items

# Four faults, written to build/spares_bad/3_place.odb:
#  - group 1 moved into the keep-out
#  - group 2's XOR2 removed, so the group is incomplete and its area loses its complete group
#  - group 3's NAND2 input taken off its tie cell
#  - group 4's buffer output joined to a net with a load
read_db build/nprach_final/3_place.odb
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set x [expr {[$keepout xMin] + 50000}]
set y [expr {[$keepout yMin] + 50000}]
foreach inst [$block getInsts] {
  if {[string match spare_g001_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x 20000
  }
}
# A change clears dont_touch on the spares that it uses, and so does this one
foreach name {spare_g002_xor2_0 spare_g003_nand2_0 spare_g004_buf_0 spare_g004_inv_0} {
  [$block findInst $name] setDoNotTouch 0
}
odb::dbInst_destroy [$block findInst spare_g002_xor2_0]
[[$block findInst spare_g003_nand2_0] findITerm A] disconnect
set net [odb::dbNet_create $block spares_bad_net]
[[$block findInst spare_g004_buf_0] findITerm X] connect $net
[[$block findInst spare_g004_inv_0] findITerm A] disconnect
[[$block findInst spare_g004_inv_0] findITerm A] connect $net
file mkdir build/spares_bad
write_db build/spares_bad/3_place.odb
puts "spares_bad: moved group 1 into the keep-out, removed spare_g002_xor2_0, untied spare_g003_nand2_0/A, joined spare_g004_buf_0/X to spare_g004_inv_0/A"
