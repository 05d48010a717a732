set check "clock check"
source [file dirname [info script]]/flat_design.tcl

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set tile_skew_limit $::env(TILE_SKEW_LIMIT)
if {$top eq "carnelian_noc"} {
    set tiles [lmap cell [get_cells u_tile_*] {get_full_name $cell}]
    set across "skew across both levels"
} else {
    set tiles {}
    set across "skew within the tile"
}

proc instance_name {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

proc spread {arrivals names} {
    set low ""
    set high ""
    foreach name $names {
        set time [lindex [dict get $arrivals $name] 0]
        if {$low eq "" || $time < [lindex $low 0]} {
            set low [list $time $name]
        }
        if {$high eq "" || $time > [lindex $high 0]} {
            set high [list $time $name]
        }
    }
    list [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]
}

# registers on port paths
# They are found from timed paths, because a walk over the netlist stops at the tiles' pins. Ports held constant
# by case analysis are left out.
set constants [lmap pin $constant_pins {get_full_name $pin}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $constants} {
        lappend inputs $port
    }
}
set port_instances {}
foreach side {max min} {
    foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set port_instances [instance_name [[$end path] pin]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 50 -unique_paths_to_endpoint] {
        set start [[$end path] start_path]
        if {$start ne "NULL"} {
            dict set port_instances [instance_name [$start pin]] 1
        }
    }
}

# every clock pin of the tree, through the clock gates and into the tiles
# The fanout walk keeps to one level of the hierarchy, so it is restarted at the loads behind each tile pin.
proc inner_loads {driver} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $cell is_hierarchical]} {
            lappend loads {*}[get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input"]
        }
    }
    return $loads
}

proc clock_tree_pins {clock sinks} {
    set seen {}
    set frontier [get_property $clock sources]
    while {[llength $frontier]} {
        set next {}
        foreach pin [get_fanout -from $frontier -trace_arcs all] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name $pin
            if {[get_property $pin direction] ne "input" || ![llength [get_cells -quiet -of_objects $pin]]} {
                lappend next {*}[inner_loads $pin]
            }
        }
        foreach pin [get_fanout -from $frontier -trace_arcs all -endpoints_only] {
            set instance [get_cells -quiet -of_objects $pin]
            if {![llength $instance] || [dict exists $sinks [instance_name $pin]]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                if {[sta::is_clock $output] && ![dict exists $seen [get_full_name $output]]} {
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    dict values $seen
}

set details [open $out/clocks.txt w]
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]

    # arrival at each register clock pin, midway between early and late, and late
    set arrivals {}
    set instances {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set label [get_full_name $pin]
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.eE\]+):(\[-0-9.eE\]+)" $text -> early late]} {
            fail "clock $name: no rising arrival at $label"
            continue
        }
        dict set arrivals $label [list [expr {($early + $late) / 2.0}] $late]
        dict set instances [instance_name $pin] 1
    }
    if {![dict size $arrivals]} {
        fail "clock $name: reaches no register"
        continue
    }

    # insertion
    set names [dict keys $arrivals]
    lassign [spread $arrivals $names] skew first last
    set earliest [lindex [dict get $arrivals $first] 0]
    set latest [lindex [dict get $arrivals $last] 0]
    set late_most [tcl::mathfunc::max {*}[lmap item [dict values $arrivals] {lindex $item 1}]]
    if {$latest > $insertion_limit} {
        fail [format "clock %s: insertion %.3f ns at %s is over %.1f ns" $name $latest $last $insertion_limit]
    }

    # skew over all registers and over those on port paths
    if {$skew > $skew_limit} {
        fail [format "clock %s: %s %.3f ns is over %.1f ns (%.3f ns at %s, %.3f ns at %s)" \
            $name $across $skew $skew_limit $earliest $first $latest $last]
    }
    set port_names [lsearch -all -inline -exact -not [lmap label $names {
        expr {[dict exists $port_instances [string range $label 0 [expr {[string last / $label] - 1}]]] ? $label : ""}
    }] ""]
    set port_skew -
    if {[llength $port_names]} {
        set port_skew [format %.3f [lindex [spread $arrivals $port_names] 0]]
    }
    puts $details [format "%s: %d registers, %.3f to %.3f ns (late %.3f ns), %s %.3f ns, %d on port paths with skew %s ns" \
        $name [llength $names] $earliest $latest $late_most $across $skew [llength $port_names] $port_skew]

    # skew within each tile, and of the block's own registers and SRAM clock pins
    set tile_worst {- -}
    foreach tile $tiles {
        set own [lsearch -all -inline -glob $names $tile/*]
        if {![llength $own]} {
            continue
        }
        lassign [spread $arrivals $own] tile_skew tile_first tile_last
        puts $details [format "  %s: %d registers, skew %.3f ns" $tile [llength $own] $tile_skew]
        if {[lindex $tile_worst 0] eq "-" || $tile_skew > [lindex $tile_worst 0]} {
            set tile_worst [list [format %.3f $tile_skew] $tile]
        }
        if {$tile_skew > $tile_skew_limit} {
            fail [format "clock %s: skew within %s %.3f ns is over %.1f ns (%s to %s)" \
                $name $tile $tile_skew $tile_skew_limit $tile_first $tile_last]
        }
    }
    if {[llength $tiles]} {
        set own [lsearch -all -inline -glob -not $names u_tile_*]
        if {[llength $own]} {
            puts $details [format "  block: %d registers and macro clock pins, skew %.3f ns" [llength $own] \
                [lindex [spread $arrivals $own] 0]]
        }
    } else {
        set tile_worst [list [format %.3f $skew] $top]
    }

    # slew at every pin of the tree
    set slew_worst ""
    set tree [clock_tree_pins $clock $instances]
    foreach pin $tree {
        set slew [get_property $pin slew_max]
        if {$slew_worst eq "" || $slew > [lindex $slew_worst 0]} {
            set slew_worst [list $slew [get_full_name $pin]]
        }
        foreach {limited limit} $clock_slew_limits {
            if {$limited eq $name && $slew > $limit} {
                dict lappend over $name [list $slew [get_full_name $pin] $limit]
            }
        }
    }
    if {[info exists over] && [dict exists $over $name]} {
        set pins [lsort -real -decreasing -index 0 [dict get $over $name]]
        lassign [lindex $pins 0] slew pin limit
        fail [format "clock %s: slew over the clock-path limit of %.3f ns at %d pins, worst %.3f ns at %s" \
            $name $limit [llength $pins] $slew $pin]
    }
    puts $details [format "  slew: worst %.3f ns at %s, of %d tree pins" {*}$slew_worst [llength $tree]]

    lappend rows [list $mode $corner $name [llength $names] [format %.3f $earliest] [format %.3f $latest] \
        [format %.3f $late_most] [format %.3f $skew] [llength $port_names] $port_skew \
        {*}$tile_worst [format %.3f [lindex $slew_worst 0]]]
}
if {![llength $clock_slew_limits]} {
    puts $details "clock-path slew: the constraints of $mode set no limit (set_max_transition -clock_path), so slew is reported, not judged"
}
close $details

set channel [open $out/summary.txt w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
set channel [open $out/clocks.txt r]
puts [read $channel]
close $channel

finish
