# latency and skew of each clock at each corner
set channel [open $clock_report w]
foreach corner {slow fast} {
    puts $channel "corner $corner"
    with_output_to_variable text [list report_clock_latency -corner $corner -digits 3]
    puts $channel $text
    with_output_to_variable text [list report_clock_skew -corner $corner -digits 3]
    puts $channel $text
}

# the gate, or the clock port, that a register's clock comes through
set block [ord::get_db_block]
proc clock_branch {block inst} {
    set input [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$input getNet]
        if {$net eq "NULL"} {
            return unclocked
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return free
        }
        if {[string match *dlclkp* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return "unknown [$driver getName]"
        }
    }
    return unknown
}

# latency of each branch at the slow corner, where the tree was built
set branches {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.eE]+):([-0-9.eE]+)} $text -> clock early late]} {
        error "clock report: no rising arrival at $name"
    }
    dict lappend branches [list $clock [clock_branch $block $inst]] [expr {($early + $late) / 2}]
}

set clocks {}
dict for {key times} $branches {
    lassign $key clock branch
    dict lappend clocks $clock {*}$times
}
puts $channel "branches at the slow corner: clock, gate or free, registers, least, mean and largest latency in ns, mean against the clock's mean"
dict for {key times} [lsort -stride 2 -index 0 $branches] {
    lassign $key clock branch
    set all [dict get $clocks $clock]
    set clock_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-12s %-48s %5d %7.3f %7.3f %7.3f %+7.3f" $clock $branch [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [expr {$mean - $clock_mean}]]
}
dict for {clock all} $clocks {
    puts $channel [format "clock %s: %d registers, latency %.3f to %.3f ns, spread %.3f ns" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
close $channel
