set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set libraries $::env(FLAT_LIBERTY)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
set constraints $::env(FLAT_SDC)
set failures {}
file mkdir $out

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
        puts "$::check $::top $::mode $::corner: FAIL, [llength $::failures] items"
        exit 1
    }
    puts "$::check $::top $::mode $::corner: PASS"
    exit 0
}

# A self-test case is sourced here. It may replace any input above, and a proc case_edit that it defines runs once
# the constraints are read.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    source $::env(FLAT_CASE)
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

# design
foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

# parasitics
# The final netlists leave out the antenna diodes, whose pins the extraction still names, so the warnings about
# them are expected. Their input capacitance, about 1 fF a diode, is lost.
proc read_parasitics {} {
    foreach {instance file} $::parasitics {
        if {$instance eq "."} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }
}
read_parasitics

# clock-path slew limits and constant pins are recorded as the constraints set them
set clock_slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
    set values [lsearch -all -inline -not -regexp $args {^-[a-z_]+$}]
    if {"-clock_path" in $args && [llength $values] == 2} {
        foreach clock [get_clocks [lindex $values 1]] {
            lappend ::clock_slew_limits [get_name $clock] [lindex $values 0]
        }
    }
    uplevel 1 [list flat_set_max_transition {*}$args]
}
set constant_pins {}
rename set_case_analysis flat_set_case_analysis
proc set_case_analysis {args} {
    lappend ::constant_pins {*}[lindex $args end]
    uplevel 1 [list flat_set_case_analysis {*}$args]
}

# constraints, with the tree built
set ::clock_tree_built 1
foreach file $constraints {
    read_sdc $file
}
set_propagated_clock [all_clocks]
if {[info procs case_edit] ne ""} {
    case_edit
}

# The constraints set port loads after the parasitics were read, and those loads are timed only once the
# parasitics are read again.
read_parasitics

# every net with a driver and a load is annotated
# A driver left open (antenna load buffers, unused tie outputs) has no net and is skipped.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {$line eq "" || $section eq ""} {
        continue
    }
    set pin [get_pins -quiet $line]
    if {![llength $pin]} {
        set pin [get_ports -quiet $line]
    }
    if {![llength $pin]} {
        fail "parasitics: unparsed line '$line' in the annotation report"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    set level $top
    foreach {instance file} $parasitics {
        if {$instance ne "." && [string match $instance/* $line]} {
            set level $instance
        }
    }
    dict lappend missing [list $level $section] $line
}
dict for {key pins} $missing {
    lassign $key level section
    fail "parasitics: [llength $pins] $section nets in $level, first [lindex $pins 0]"
}
