set check "hand-off views"

# abstract from the routed database
if {$::env(HANDOFF_VIEW) eq "lef"} {
    read_db $::env(HANDOFF_DATABASE)
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    exit 0
}

# timing model of the flat design at one corner
source [file dirname [info script]]/flat_design.tcl
if {[llength $failures]} {
    finish
}
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_LIBERTY)
set channel [open $out/summary.txt w]
puts $channel "$top\t$corner\t$::env(HANDOFF_LIBERTY)"
close $channel
finish
