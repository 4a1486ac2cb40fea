# Expect: routing_layers. A signal net gets a wire on M8, above the top signal layer.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 40000 20000
$encoder end
