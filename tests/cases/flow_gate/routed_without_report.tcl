read_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
set block [ord::get_db_block]

# the database is taken for a routed one, with one net stripped of its wire if it has any
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "stripped [$net getName]"
    break
}
write_db $::env(CASE_RESULTS)/5_route.odb
if {$::env(CASE_STAGE) ne "5_route"} {
    file rename $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc $::env(CASE_RESULTS)/5_route.sdc
    file delete $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
}
file delete $::env(CASE_REPORTS)/5_route_drc.rpt
