set level $::env(FLOW_GATE_LEVEL)
set results $::env(FLOW_GATE_RESULTS)
set reports $::env(FLOW_GATE_REPORTS)
set pending_file $::env(FLOW_GATE_PENDING)
set findings {}
set problems 0

proc item {name figure {details {}}} {
    global level
    puts "gate $level $name: $figure"
    foreach line [lrange $details 0 19] {
        puts "    $line"
    }
    if {[llength $details] > 20} {
        puts "    ... [expr {[llength $details] - 20}] more"
    }
}

proc finding {name figure {details {}}} {
    global findings
    item $name $figure $details
    lappend findings $name
}

# a check that cannot be made fails the gate, whatever the pending list says
proc problem {message} {
    global level problems
    puts "gate $level error: $message"
    incr problems
}

proc finish {} {
    global level findings problems pending_file
    set rows {}
    if {[file exists $pending_file]} {
        set stream [open $pending_file]
        foreach line [split [read $stream] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            regexp {^(\S+)\s*(.*)$} $line -> key reason
            dict set rows $key [string trim $reason]
        }
        close $stream
    }
    set failed {}
    foreach name $findings {
        set key $level-flow-$name
        if {![dict exists $rows $key]} {
            puts "gate $level $name: FAIL, no row $key in $pending_file"
            lappend failed $name
        } elseif {[dict get $rows $key] eq ""} {
            puts "gate $level $name: FAIL, the row $key in $pending_file gives no reason"
            lappend failed $name
        } else {
            puts "gate $level $name: pending ([dict get $rows $key])"
        }
    }
    if {$problems} {
        lappend failed "$problems check(s) not made"
    }
    if {[llength $failed]} {
        puts "flow gate $level: FAIL [join $failed {, }]"
        exit [expr {$problems ? 2 : 1}]
    }
    puts "flow gate $level: PASS"
    exit 0
}

# latest database of the flow, with the constraints written beside it
set stage ""
foreach candidate {6_final 5_route 5_1_grt 4_cts 3_place} {
    if {[file exists $results/$candidate.odb]} {
        set stage $candidate
        break
    }
}
if {$stage eq ""} {
    problem "no layout database (6_final, 5_route, 5_1_grt, 4_cts or 3_place) in $results"
    finish
}

# the final stage reads the constraints of the fill stage, unless it wrote its own
set sdc $results/$stage.sdc
if {$stage eq "6_final" && ![file exists $sdc]} {
    set sdc $results/6_1_fill.sdc
}
if {![file exists $sdc]} {
    problem "no constraints $sdc beside the database"
    finish
}
set stage_number [string index $stage 0]
set routed [expr {$stage in {5_route 6_final}}]
set failed_stages [lmap path [glob -nocomplain $results/*-failed.odb] {file tail $path}]
if {[llength $failed_stages]} {
    item stage "$stage ([join $failed_stages {, }] also in the results)"
} else {
    item stage $stage
}
item constraints $sdc

read_db $results/$stage.odb
set block [ord::get_db_block]

define_corners slow fast
foreach corner {slow fast} variable {FLOW_GATE_SLOW_LIBS FLOW_GATE_FAST_LIBS} {
    if {![llength $::env($variable)]} {
        problem "no Liberty for the $corner corner"
    }
    foreach library $::env($variable) {
        if {![file exists $library]} {
            problem "no Liberty $library"
            continue
        }
        read_liberty -corner $corner $library
    }
}
if {$problems} {
    finish
}

# constraints that match nothing
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
    problem "read_sdc $sdc stopped: $message"
    finish
}
set unmatched {}
set empty {}
foreach line [split $sdc_log \n] {
    if {[regexp {^\[WARNING STA-\d+\] (port|pin|instance|cell|net|clock|lib cell|library)s? '.*' not found} $line]} {
        lappend unmatched $line
    } elseif {[regexp {does nothing} $line]} {
        lappend empty $line
    }
}
if {[llength $unmatched]} {
    finding unmatched_constraint "[llength $unmatched] object(s) in $sdc match nothing" [concat $unmatched $empty]
} else {
    item unmatched_constraint 0
}
if {![llength [all_clocks]]} {
    problem "$sdc defines no clock"
}

# unconstrained and unclocked
tee -variable setup_log -quiet {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
    -no_clock -unconstrained_endpoints -loops -generated_clocks}
set setup_items {
    {unconstrained endpoint} unconstrained
    {unclocked register} unclocked
    {input port.*missing set_input_delay} no_input_delay
    {output port.*missing set_output_delay} no_output_delay
    {multiple clocks} multiple_clocks
    {combinational loop} loops
    {generated clock} generated_clocks
}
set setup_counts {}
set setup_texts {}
set setup_lines {}
set current ""
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count text]} {
        set current setup_other
        foreach {pattern name} $setup_items {
            if {[regexp $pattern $text]} {
                set current $name
                break
            }
        }
        dict incr setup_counts $current $count
        dict set setup_texts $current $text
        dict lappend setup_lines $current $line
    } elseif {[regexp {^\s+\S} $line] && $current ne ""} {
        dict lappend setup_lines $current [string trim $line]
    } elseif {[string trim $line] ne ""} {
        set current setup_other
        dict incr setup_counts setup_other
        dict set setup_texts setup_other "line(s) of check_setup not understood"
        dict lappend setup_lines setup_other $line
    }
}

# An input port that loads nothing has no path to time, and the timer may list it as an unconstrained endpoint.
# Such ports are taken out of that count, and must be exactly the level's list of unread inputs.
set unread_listed [lsort $::env(FLOW_GATE_UNREAD_INPUTS)]
set unread_found {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || (![llength [$net getITerms]] && [llength [$net getBTerms]] == 1)} {
        lappend unread_found [$bterm getName]
    }
}
if {[dict exists $setup_counts unconstrained]} {
    set kept [lmap line [dict get $setup_lines unconstrained] {
        if {$line in $unread_found} continue
        set line
    }]
    set count [expr {[dict get $setup_counts unconstrained] - ([llength [dict get $setup_lines unconstrained]] - [llength $kept])}]
    if {$count > 0} {
        dict set setup_counts unconstrained $count
        dict set setup_lines unconstrained $kept
        dict set setup_texts unconstrained "unconstrained endpoint(s) that are not unread inputs"
    } else {
        dict unset setup_counts unconstrained
    }
}
set unread_found [lsort $unread_found]
set unlisted {}
set details {}
foreach port $unread_found {
    if {$port ni $unread_listed} {
        lappend unlisted $port
        lappend details "$port loads nothing and is not listed"
    }
}
set read_listed {}
foreach port $unread_listed {
    if {$port ni $unread_found} {
        lappend read_listed $port
        lappend details "$port is listed but is no input port that loads nothing"
    }
}
if {[llength $details]} {
    finding unread_inputs "[llength $unlisted] unlisted input port(s) load nothing, [llength $read_listed] listed port(s) do not" $details
} else {
    item unread_inputs "[llength $unread_found] input port(s) load nothing, as listed"
}

foreach name {unconstrained unclocked no_input_delay no_output_delay multiple_clocks loops generated_clocks setup_other} {
    if {[dict exists $setup_counts $name]} {
        finding $name "[dict get $setup_counts $name] [dict get $setup_texts $name]" [dict get $setup_lines $name]
    } elseif {$name ne "setup_other"} {
        item $name 0
    }
}

# placement and macros
set placement_log ""
if {[catch {tee -variable placement_log -quiet {check_placement -verbose}} message]} {
    set faults 0
    foreach {line count} [regexp -all -inline {check failed \((\d+)\)} $placement_log] {
        incr faults $count
    }
    finding placement "$faults fault(s) found by check_placement ($message)" [split [string trim $placement_log] \n]
} else {
    item placement 0
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend macro_faults "[$inst getName] is not placed"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "[$inst getName] reaches outside the die"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
if {[llength $macro_faults]} {
    finding macro "[llength $macro_faults] fault(s) in [llength $macros] macros" $macro_faults
} else {
    item macro "0 faults in [llength $macros] macros"
}

# supply pins
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] is open"
        } elseif {[$net getSigType] ni {POWER GROUND}} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
if {[llength $open_supplies]} {
    finding supply "[llength $open_supplies] pin(s) on no supply net" $open_supplies
} else {
    item supply 0
}

# routing
if {$routed} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        finding unrouted "[llength $unrouted] net(s) of two or more pins without wires" $unrouted
    } else {
        item unrouted 0
    }

    set drc_report $reports/5_route_drc.rpt
    if {![file exists $drc_report]} {
        problem "no report $drc_report from the detailed router"
    } else {
        set stream [open $drc_report]
        set text [read $stream]
        close $stream
        set violations [regexp -all -line {^\s*violation type:} $text]
        if {$violations == 0 && [string trim $text] ne ""} {
            problem "$drc_report holds no line 'violation type:' that could be counted"
        } elseif {$violations} {
            set types {}
            foreach {line type} [regexp -all -inline -line {^\s*violation type:\s*(.*)$} $text] {
                dict incr types [string trim $type]
            }
            finding drc "$violations violation(s) in $drc_report" [lmap {type count} $types {format "%d %s" $count $type}]
        } else {
            item drc 0
        }
    }
} else {
    item unrouted "not checked before routing"
    item drc "not checked before routing"
}

# timing with the parasitics the flow had at this stage
source $::env(FLOW_GATE_RC)
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "6_final" && [file exists $results/6_final.spef]} {
    set parasitics "extracted"
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_final.spef
    }
} elseif {$stage_number >= 5} {
    set parasitics "global route"
    if {![grt::have_routes]} {
        problem "$stage.odb holds no global routes to estimate the wires from"
        finish
    }
    estimate_parasitics -global_routing
} else {
    set parasitics "placement"
    estimate_parasitics -placement
}

foreach {name corner side} {setup_slow slow -max hold_fast fast -min} {
    set slack [worst_slack -corner $corner $side]
    if {abs($slack) > 1e20} {
        problem "no timed path for $name"
        continue
    }
    set total [total_negative_slack -corner $corner $side]
    set figure [format "%.3f ns worst, %.3f ns total, %s parasitics" $slack $total $parasitics]
    if {$slack < 0} {
        finding $name $figure
    } else {
        item $name $figure
    }
}

finish
