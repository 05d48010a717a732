# ECO on a routed start: the level's edit puts its new cells into free sites, fill comes back around them,
# and the touched nets are routed. Run by the flow's make with RUN_SCRIPT.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# start
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(ECO_START)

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
read_sdc $::env(ECO_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

# fill cells give way, and each one that no new cell covers comes back at its place
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
source eco/free_sites.tcl
free_sites_init $fillers

# the level's edit; it sets eco_new_cells and eco_touched_nets
set eco_new_cells {}
set eco_touched_nets {}
source $::env(ECO_EDIT)

check_placement -verbose

# fill back
set row_spans [dict create]
foreach inst $eco_new_cells {
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set given_way {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set clear 1
    if {[dict exists $row_spans $y]} {
        foreach span [dict get $row_spans $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set clear 0
                break
            }
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
        incr restored
    } else {
        lappend given_way $name
    }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# routes of the new and changed nets; wires of other nets stay unless the router must move them
# the start's wires are blockages here, so the layers keep their whole capacity
source $::env(ECO_PADDING)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net $eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -congestion_iterations 30 -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# A start net into a macro whose new view gives its pin less gate area can break an antenna rule that it met
# before, so each net that breaks one gets a diode in free sites beside the pin, and is routed again.
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
set channel [open $::env(REPORTS_DIR)/eco_antennas.rpt]
set report [read $channel]
close $channel
set breaking [dict create]
foreach section [lrange [split [string map [list "Net: " "\x01"] $report] "\x01"] 1 end] {
    set net_name [lindex [split $section "\n"] 0]
    if {![regexp {VIOLATED} $section] || ![regexp {Pin:\s+(\S+)} $section -> pin_name]} {
        continue
    }
    dict set breaking [string trim $net_name] $pin_name
}
set diodes 0
dict for {net_name pin_name} $breaking {
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
        error "eco: cannot find $net_name or $pin_name of the antenna report"
    }
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] eco_diode_$diodes]
    free_sites_place [list $diode] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set diode_box [$diode getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set fill_box [$inst getBBox]
        if {[$fill_box yMin] == [$diode_box yMin] && [$fill_box xMin] < [$diode_box xMax] && [$fill_box xMax] > [$diode_box xMin]} {
            odb::dbInst_destroy $inst
        }
    }
    [$diode findITerm DIODE] connect $net
    lappend eco_new_cells $diode
    odb::dbWire_destroy [$net getWire]
    puts "eco: diode eco_diode_$diodes on $net_name beside $pin_name"
    incr diodes
}
if {$diodes} {
    filler_placement -prefix ECO_REFILL_ $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    global_route -congestion_iterations 30 -allow_congestion -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    global_connect
}

# violations left, as the router's report lists them
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# record; fill that an earlier ECO added comes back under its own name and is not counted
set start_fill [dict create]
foreach filler $fillers {
    dict set start_fill [lindex $filler 0] 1
}
set added 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILLER_* [$inst getName]] && ![dict exists $start_fill [$inst getName]]} {
        incr added
    }
}
set report [open $::env(REPORTS_DIR)/eco.txt w]
puts $report "start [file tail $::env(ECO_START)]"
puts $report "start_cells $start_cells"
puts $report "new_cells [llength $eco_new_cells]"
puts $report "touched_nets [llength $eco_touched_nets]"
puts $report "cells_under_met1 $::free_sites_under_wire"
puts $report "fill_given_way [llength $given_way]"
puts $report "fill_restored $restored"
puts $report "fill_added $added"
puts $report "antenna_diodes $diodes"
puts $report "router_violations $violations"
if {[info exists ::spare_groups]} {
    spare_report $report $eco_new_cells
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
