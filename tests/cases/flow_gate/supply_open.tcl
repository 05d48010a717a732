read_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
set block [ord::get_db_block]

# supply pins that the flow left open are tied first, so that the one cut here stands alone
global_connect
set flops [lsort [lmap inst [$block getInsts] {
    if {![string match *sdfxtp* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
set flop [$block findInst [lindex $flops 0]]
[$flop findITerm VGND] disconnect
puts "cut [$flop getName]/VGND"

write_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
