set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set reading $::env(HANDOFF_READING)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set libraries $::env(HANDOFF_LIBERTY)
set netlists $::env(HANDOFF_NETLISTS)
set parasitics $::env(HANDOFF_SPEFS)
set constraints $::env(HANDOFF_SDC)
set failures {}
file mkdir $out
set label "hand-off $step $top $reading $mode $corner"

proc fail {line} {
    lappend ::failures $line
    puts "FAIL: $line"
}

proc finish {} {
    set channel [open $::out/failures.txt w]
    foreach line $::failures {
        puts $channel $line
    }
    close $channel
    if {[llength $::failures]} {
        puts "$::label: FAIL, [llength $::failures] items"
        exit 1
    }
    puts "$::label: PASS"
    exit 0
}

# A self-test case is sourced here. It may replace any input above, and a proc case_edit that it defines runs once
# the design is linked.
if {[info exists ::env(HANDOFF_CASE)] && $::env(HANDOFF_CASE) ne ""} {
    source $::env(HANDOFF_CASE)
}

# inputs
foreach file [concat $libraries $netlists [lmap {instance file} $parasitics {set file}] $constraints] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {[llength $failures]} {
    finish
}

# The constraints must stand alone, so a line that sources another file fails before anything is read.
set channel [open $constraints r]
set text [read $channel]
close $channel
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\M} $line]} {
        fail "constraints: line $number sources a file: [string trim $line]"
    }
}
if {[llength $failures]} {
    finish
}

# design
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top
if {[info procs case_edit] ne ""} {
    case_edit
}

# constraints, with every message of the reader kept
# The constraints are read ahead of the parasitics, so that their port loads are timed. A warning fails the load
# step, which judges the constraints; the timing step only lists it, since its timer may warn of its own models.
set messages ""
set status [catch {with_output_to_variable messages [list read_sdc $constraints]} result]
set channel [open $out/sdc_messages.txt w]
puts $channel [string trim "$messages\n$result"]
close $channel
if {$status} {
    fail "constraints: read_sdc stopped: $result"
}
foreach line [split "$messages\n$result" \n] {
    set line [string trim $line]
    if {[regexp -nocase {^\[?error} $line]} {
        fail "constraints: $line"
    } elseif {[regexp -nocase {^\[?warning} $line]} {
        if {$step eq "load"} {
            fail "constraints: $line"
        } else {
            puts "note: constraints: $line"
        }
    }
}
if {![llength [all_clocks]]} {
    fail "constraints: no clock"
}

# parasitics
foreach {instance file} $parasitics {
    if {$instance eq "."} {
        read_spef $file
    } else {
        read_spef -path $instance $file
    }
}
if {$step eq "load" || [llength $failures]} {
    finish
}

proc worst_path {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
            set worst [list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
        }
    }
    return $worst
}

proc worst_of {selections side} {
    set worst ""
    foreach selection $selections {
        set found [worst_path {*}$selection -path_delay $side]
        if {$found ne "" && ($worst eq "" || [lindex $found 0] < [lindex $worst 0])} {
            set worst $found
        }
    }
    return $worst
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# A figure is the worst slack of a selection of paths, with its start and end, and the worst slack of those
# among them that start or end at a port.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures {}
set channel [open $out/paths.txt w]
proc figure {name side selections port_selections} {
    set worst [worst_of $selections $side]
    if {$worst eq ""} {
        fail "paths: no timed path for $name"
        dict set ::figures $name [list - - - -]
        return
    }
    lassign $worst slack from to
    set at_port [worst_of $port_selections $side]
    dict set ::figures $name [list [ns $slack] $from $to [expr {$at_port eq "" ? "-" : [ns [lindex $at_port 0]]}]]
    puts $::channel "$name [ns $slack] ns from $from to $to"
}

# worst setup and hold
foreach side {max min} check {setup hold} {
    figure $check $side {{}} [list [list -from $inputs] [list -to $outputs]]
    with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded -digits 3]
    puts $channel $text
}

# paths through the tile pins, selected as flat timing selects them
if {$top eq "carnelian_noc"} {
    set lane_pins [list {egress_valid[1]} {egress_credit[1]}]
    for {set bit 32} {$bit < 64} {incr bit} {
        lappend lane_pins "egress_data\[$bit\]"
    }
    set tiles [lmap cell [get_cells u_tile_*] {get_full_name $cell}]
    proc tile_pins {patterns} {
        set pins {}
        foreach tile $::tiles {
            foreach pattern $patterns {
                lappend pins {*}[get_pins $tile/$pattern]
            }
        }
        return $pins
    }
    set agent [list [list -from [get_ports agent_*]] [list -to [get_ports agent_*]]]
    set inner [tile_pins {inner_*_tx_valid* inner_*_tx_data* inner_*_rx_credit*}]
    set egress [tile_pins $lane_pins]
    foreach side {max min} check {setup hold} {
        figure agent_$check $side $agent $agent
        figure inner_$check $side [list [list -through $inner]] \
            [list [list -from $inputs -through $inner] [list -through $inner -to $outputs]]
        figure egress1_$check $side [list [list -through $egress]] \
            [list [list -from $inputs -through $egress] [list -through $egress -to $outputs]]
    }
}
close $channel

set channel [open $out/summary.txt w]
dict for {name values} $figures {
    puts $channel [join [list $reading $mode $corner $name {*}$values] \t]
}
close $channel

# against flat timing
# Columns of flat timing's row: mode, corner, setup, its total, hold, its total, then setup and hold of the
# agent, inner and egress lane 1 groups.
set channel [open $::env(HANDOFF_FLAT_SUMMARY) r]
set flat [split [string trim [read $channel]] \t]
close $channel
if {[lrange $flat 0 1] ne [list $mode $corner] || [llength $flat] < 12} {
    fail "flat timing: unparsed row '[join $flat " "]' in $::env(HANDOFF_FLAT_SUMMARY)"
    finish
}
set columns {setup 2 hold 4 agent_setup 6 agent_hold 7 inner_setup 8 inner_hold 9 egress1_setup 10 egress1_hold 11}

# Port budgets may count from another register of the same clock here than in flat timing, so a path at a port
# may move by the spread of the register clock arrivals (the clock check's skew) times the late derate.
set skew 0.0
set channel [open $::env(HANDOFF_CLOCK_SUMMARY) r]
foreach line [split [string trim [read $channel]] \n] {
    set row [split $line \t]
    if {[lrange $row 0 1] ne [list $mode $corner] || ![string is double -strict [lindex $row 7]]} {
        fail "clock check: unparsed row '$line' in $::env(HANDOFF_CLOCK_SUMMARY)"
        continue
    }
    set skew [expr {max($skew, [lindex $row 7])}]
}
close $channel
set tolerance $::env(HANDOFF_TOLERANCE)
set budget [expr {$::env(HANDOFF_LATE_DERATE) * $skew}]

# Flat timing's own path is not known. Where the worst path here is at a port, flat timing's may differ by the
# budget either way. Otherwise flat timing can be higher only by the tolerance, and lower only down to the worst
# port path here less the budget. The models may be pessimistic, never optimistic, so only their lower bound holds.
set channel [open $out/comparison.txt w]
dict for {name values} $figures {
    lassign $values own from to at_port
    set reference [lindex $flat [dict get $columns $name]]
    if {![string is double -strict $own] || ![string is double -strict $reference]} {
        fail "flat timing: $name is '$own' here and '$reference' in flat timing"
        continue
    }
    if {[llength [get_ports -quiet [list $from $to]]]} {
        set lower [expr {$own - $budget - $tolerance}]
        set upper [expr {$own + $budget + $tolerance}]
    } else {
        set lower [expr {$own - $tolerance}]
        if {$at_port ne "-"} {
            set lower [expr {min($lower, $at_port - $budget - $tolerance)}]
        }
        set upper [expr {$own + $tolerance}]
    }
    if {$reading eq "liberty"} {
        set upper inf
    }
    set judged [expr {$name in $::env(HANDOFF_JUDGED)}]
    if {$upper eq "inf"} {
        set range [format "%.3f or more" $lower]
    } else {
        set range [format "%.3f to %.3f" $lower $upper]
    }
    puts $channel [join [list $name $own $reference [format %+.3f [expr {$own - $reference}]] $range \
        [expr {$judged ? "judged" : "shown"}] $from $to] \t]
    if {$judged && ($reference < $lower - 1e-9 || ($upper ne "inf" && $reference > $upper + 1e-9))} {
        fail [format "%s %s ns here, and flat timing's %s ns lies outside %s ns" $name $own $reference $range]
    }
}
close $channel

finish
