set top $::env(RC_TOP)
set database $::env(RC_DATABASE)
set constraints $::env(RC_SDC)
set parasitics $::env(RC_PARASITICS)
set out $::env(RC_OUT)
set count [expr {[info exists ::env(RC_COUNT)] ? $::env(RC_COUNT) : 20}]
set select [expr {[info exists ::env(RC_SELECT)] ? $::env(RC_SELECT) : ""}]

set inputs [concat $::env(RC_LIBERTY_SLOW) $::env(RC_LIBERTY_FAST) $database $constraints $select]
if {$parasitics in {estimate placement}} {
    lappend inputs $::env(RC_WIRES)
} else {
    lappend inputs $parasitics
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "rc_compare: FAIL, missing file $file"
        exit 1
    }
}

# design
# The port budgets take the register nearest the mean clock arrival over every corner, so a SPEF is timed at the
# slow corner alone, as the sign-off does. Estimates define both corners for per-corner wire values, and should
# read the constraints that such a run wrote (RC_WRITE_SDC), so that their budgets count from the same registers.
if {$::env(RC_LIBERTY_FAST) eq ""} {
    define_corners slow
} else {
    define_corners slow fast
}
foreach library $::env(RC_LIBERTY_SLOW) {
    read_liberty -corner slow $library
}
foreach library $::env(RC_LIBERTY_FAST) {
    read_liberty -corner fast $library
}
read_db $database

# parasitics
set spef_out {}
if {[info exists ::env(RC_ESTIMATE_SPEF)]} {
    set spef_out [list -spef_file $::env(RC_ESTIMATE_SPEF)]
}
if {$parasitics eq "estimate"} {
    source $::env(RC_WIRES)
    estimate_parasitics -global_routing {*}$spef_out
} elseif {$parasitics eq "placement"} {
    source $::env(RC_WIRES)
    estimate_parasitics -placement {*}$spef_out
} else {
    read_spef -corner slow $parasitics
}

# The port budgets count from the mean clock arrival, so the constraints are read once the wires are known.
set ::clock_tree_built 1
read_sdc $constraints
if {[info exists ::env(RC_WRITE_SDC)]} {
    write_sdc $::env(RC_WRITE_SDC)
}

proc ns {value} {
    format %.3f $value
}

proc object {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

# worst slew on each net, driver and loads alike
set slews {}
foreach net [get_nets *] {
    set worst -1
    set driver -
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
            set driver [get_full_name $pin]
        } elseif {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] < 0} {
            set driver [get_full_name $pin]
        }
    }
    if {$worst >= 0} {
        lappend slews [list [get_full_name $net] $worst $driver $net]
    }
}
set slews [lsort -real -decreasing -index 1 $slews]
set channel [open [file rootname $out].slews w]
foreach entry $slews {
    puts $channel "[lindex $entry 0]\t[ns [lindex $entry 1]]"
}
close $channel

# worst slack at each of the most critical endpoints
set channel [open [file rootname $out].ends w]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1] {
    puts $channel "[get_full_name [[$end path] pin]]\t[ns [sta::time_sta_ui [$end slack]]]"
}
close $channel

# nets and paths to report
set chosen_nets {}
set chosen_paths {}
if {$select ne ""} {
    set channel [open $select]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            net {lappend chosen_nets [lindex $fields 1]}
            path {lappend chosen_paths [lrange $fields 1 2]}
        }
    }
    close $channel
} else {
    foreach entry [lrange $slews 0 [expr {$count - 1}]] {
        lappend chosen_nets [lindex $entry 0]
    }
    set ends {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]]]
    }
    foreach entry [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
        lappend chosen_paths [lrange $entry 1 2]
    }
}

if {[info exists ::env(RC_PATHS)]} {
    foreach {from to} $::env(RC_PATHS) {
        if {[list $from $to] ni $chosen_paths} {
            lappend chosen_paths [list $from $to]
        }
    }
}

set channel [open $out w]
puts $channel "source\t$parasitics"
puts $channel "database\t$database"
if {$parasitics in {estimate placement}} {
    puts $channel "wires\t$::env(RC_WIRES)"
}
puts $channel "worst_setup\t[ns [worst_slack -max -corner slow]]"
puts $channel "total_setup\t[ns [total_negative_slack -max -corner slow]]"
set over 0
foreach entry $slews {
    if {[lindex $entry 1] > 0.5} {
        incr over
    }
}
puts $channel "nets_over_0.5\t$over"

# clock arrival at the registers: least, mean and most
foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times]} {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [join [list latency [get_name $clock] [ns [tcl::mathfunc::min {*}$times]] [ns $mean] \
            [ns [tcl::mathfunc::max {*}$times]]] \t]
    }
}

# net rows: name, slew, driver cell, loads, wire and total capacitance in pF
set index {}
foreach entry $slews {
    dict set index [lindex $entry 0] $entry
}
foreach name $chosen_nets {
    if {![dict exists $index $name]} {
        puts $channel "net\t$name\t-\t-\t-\t-\t-"
        continue
    }
    lassign [dict get $index $name] name slew driver net
    set cell -
    if {[string first / $driver] >= 0} {
        set cell [get_property [get_cells [file dirname $driver]] ref_name]
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    puts $channel [join [list net $name [ns $slew] $cell $loads \
        [format %.4f [get_property $net wire_capacitance]] [format %.4f [get_property $net capacitance]]] \t]
}

# path rows: start, end, slack of the worst path between them
foreach pair $chosen_paths {
    lassign $pair from to
    set slack -
    if {[catch {
        foreach end [find_timing_paths -from [object $from] -to [object $to] -path_delay max -scenes slow] {
            if {$slack eq "-" || [$end slack] < $slack} {
                set slack [$end slack]
            }
        }
    } message]} {
        puts "rc_compare: no path from $from to $to: $message"
    }
    if {$slack ne "-"} {
        set slack [ns [sta::time_sta_ui $slack]]
    }
    puts $channel [join [list path $from $to $slack] \t]
}
close $channel
puts "rc_compare $top: wrote $out ([llength $chosen_nets] nets, [llength $chosen_paths] paths)"
