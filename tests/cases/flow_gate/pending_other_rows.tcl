read_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb
set block [ord::get_db_block]

# one open supply pin, as in supply_open
global_connect
set flops [lsort [lmap inst [$block getInsts] {
    if {![string match *sdfxtp* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
[[$block findInst [lindex $flops 0]] findITerm VGND] disconnect
write_db $::env(CASE_RESULTS)/$::env(CASE_STAGE).odb

# one unmatched port, which the list accepts
set stream [open $::env(CASE_RESULTS)/$::env(CASE_STAGE).sdc a]
puts $stream {set_false_path -from [get_ports no_such_port]}
close $stream

# rows for the open pin under the other level, in the key form of the sign-off checks and without a reason
set stream [open $::env(CASE_PENDING) w]
puts $stream "# rows of a copy of the list"
puts $stream "noc_tile-flow-unmatched_constraint   the port is added on purpose"
puts $stream "carnelian_noc-flow-supply            a row of the other level"
puts $stream "noc_tile:flow:supply                 a key in the form of the sign-off checks"
puts $stream "noc_tile-flow-supplies               a key that differs by one letter"
close $stream
