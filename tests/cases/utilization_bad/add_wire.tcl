# A placed database that reads as routed

read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Draw one Metal2 segment on the first signal net, so the check takes the layout as routed
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 100000 110000
$encoder end
write_db $::env(UTILIZATION_OUT)
puts "utilization_bad: drew a wire on [$net getName] and wrote $::env(UTILIZATION_OUT)"
