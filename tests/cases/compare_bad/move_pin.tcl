# Broken copy of the final revision's placed database

# Move rst_n one track along the south edge and write the copy to build/compare_bad/3_place.odb
read_db build/nprach_final/3_place.odb
set bterm [[ord::get_db_block] findBTerm rst_n]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 480}] [$box yMin] [expr {[$box xMax] + 480}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shape
file mkdir build/compare_bad
write_db build/compare_bad/3_place.odb
puts "compare_bad: moved rst_n by 0.48 um to [lindex $shape 0] nm"
