# Metal-only change of the block's revision: each bit whose value changes moves its net to the other output of
# its own tie cell. Cells, places and fill stay; only that net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(TRIAL_START)

# supplies of every cell, the new ones too; a DEF carries no global connection rules
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
read_sdc $::env(TRIAL_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set revision [expr {($::env(TRIAL_MAJOR) << 8) | $::env(TRIAL_MINOR)}]
set moved {}
for {set bit 0} {$bit < 16} {incr bit} {
    set tie [$block findInst "u_cfg_decoder.g_revision\\\[$bit\\\].u_tie"]
    if {$tie eq "NULL"} {
        error "revision trial: no tie cell for bit $bit"
    }
    set high [$tie findITerm HI]
    set low [$tie findITerm LO]
    if {[$high getNet] ne "NULL" && [$low getNet] ne "NULL"} {
        error "revision trial: both outputs of bit $bit's tie cell are connected"
    }
    set wanted [expr {($revision >> $bit) & 1 ? $high : $low}]
    set other [expr {($revision >> $bit) & 1 ? $low : $high}]
    if {[$wanted getNet] ne "NULL"} {
        continue
    }
    set net [$other getNet]
    if {$net eq "NULL"} {
        error "revision trial: bit $bit's tie cell drives nothing"
    }
    $other disconnect
    $wanted connect $net
    odb::dbWire_destroy [$net getWire]
    lappend moved $bit
    puts "revision trial: bit $bit now from [[$wanted getMTerm] getName] on [$net getName]"
}
if {[llength $moved] == 0} {
    error "revision trial: no bit changes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(TRIAL_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set channel [open $::env(TRIAL_DIR)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set report [open $::env(TRIAL_DIR)/trial.txt w]
puts $report "start [file tail $::env(TRIAL_START)]"
puts $report "revision $::env(TRIAL_MAJOR).$::env(TRIAL_MINOR)"
puts $report "bits_moved [llength $moved]"
puts $report "router_violations $violations"
close $report

write_def $::env(TRIAL_DIR)/carnelian_noc.def
write_verilog $::env(TRIAL_DIR)/carnelian_noc.v -remove_cells [find_physical_only_masters]
