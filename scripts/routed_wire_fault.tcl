# A copy of a routed database in which one signal net is wired on M8
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set net [$block findNet $::env(FAULT_NET)]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 100000 50000
$encoder addPoint 104000 50000
$encoder end
puts "wired [$net getName] on M8"
write_db $::env(FAULT_OUTPUT)
