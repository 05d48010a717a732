set check "flat timing"
source [file dirname [info script]]/flat_design.tcl

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
if {$setup < 0} {
    fail "setup slack [format %.3f $setup] ns in $mode at $corner (total [format %.3f $setup_total] ns)"
}
if {$hold < 0} {
    fail "hold slack [format %.3f $hold] ns in $mode at $corner (total [format %.3f $hold_total] ns)"
}

# paths through the tile pins
# Each group is a list of path selections. At the block the tiles' own pins are named, and at the tile alone its
# ports.
set lane_pins [list {egress_valid[1]} {egress_credit[1]}]
for {set bit 32} {$bit < 64} {incr bit} {
    lappend lane_pins "egress_data\[$bit\]"
}
if {$top eq "carnelian_noc"} {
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
    set groups [list \
        agent_links [list [list -from [get_ports agent_*]] [list -to [get_ports agent_*]]] \
        inner_links [list [list -through [tile_pins {inner_*_tx_valid* inner_*_tx_data* inner_*_rx_credit*}]]] \
        egress_lane_1 [list [list -through [tile_pins $lane_pins]]]]
} else {
    set groups [list \
        agent_links [list [list -from [get_ports -quiet outer_*]] [list -to [get_ports -quiet outer_*]]] \
        inner_links [list [list -from [get_ports -quiet inner_*]] [list -to [get_ports -quiet inner_*]]] \
        egress_lane_1 [list [list -from [get_ports -quiet $lane_pins]] [list -to [get_ports -quiet $lane_pins]]]]
}

set channel [open $out/paths.txt w]
set columns {}
dict for {group selections} $groups {
    foreach side {max min} {
        set worst ""
        foreach selection $selections {
            if {![llength [lindex $selection 1]]} {
                fail "paths: $group has no pins in $top"
                continue
            }
            foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
                    set worst [list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [[$end path] pin]] $selection]
                }
            }
        }
        if {$worst eq ""} {
            fail "paths: no timed path in $group for [expr {$side eq "max" ? "setup" : "hold"}]"
            lappend columns -
            continue
        }
        lassign $worst slack from to selection
        lappend columns [ns $slack]
        puts $channel "$group [expr {$side eq "max" ? "setup" : "hold"}] [ns $slack] ns from $from to $to"
        with_output_to_variable text [list report_checks {*}$selection -path_delay $side -format full_clock_expanded -digits 3]
        puts $channel $text
    }
}
close $channel

# unconstrained endpoints and unclocked registers
# An input port that drives nothing ends no path, so it is listed apart.
with_output_to_variable text {check_setup -verbose -no_clock -unconstrained_endpoints}
set heading ""
set found {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> heading]} {
        dict set found $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            puts "note: input $name drives nothing"
        } else {
            dict lappend found $heading $name
        }
    } else {
        fail "constraints: unparsed line '$line' of check_setup"
    }
}
dict for {heading names} $found {
    if {[llength $names]} {
        fail "constraints: $heading in $mode: [llength $names], first [lindex $names 0]"
    }
}

# summary row
set row [list $mode $corner [format %.3f $setup] [format %.3f $setup_total] [format %.3f $hold] [format %.3f $hold_total] {*}$columns [llength $failures]]
set channel [open $out/summary.txt w]
puts $channel [join $row \t]
close $channel
puts [join $row \t]

finish
