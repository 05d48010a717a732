set net [[$block findBTerm {egress_valid[1]}] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 120000 100000
$encoder end
