# usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
lassign $argv level out_dir
set sources [lrange $argv 2 end]
file mkdir $out_dir

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# plain flip-flops only, each is swapped for its scan twin in the layout flow
set_dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfb* sky130_fd_sc_hd__dfr* sky130_fd_sc_hd__dfs* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp_*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}

# registers as written, for the equivalence and crossing checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
switch $level {
    noc_tile {
        read_rtl -top noc_tile {*}$sources
    }
    carnelian_noc {
        # the SRAM's typical view comes after the cells, whose library sets the units
        read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        read_rtl -top carnelian_noc -blackbox noc_tile {*}$sources
    }
    default {
        error "unknown level $level"
    }
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/$level.v

# counts for sizing the design
set results [read [set channel [open $out_dir/results.txt]]]
close $channel
regexp {cells (\d+)} $results -> cell_count
regexp {registers (\d+)} $results -> register_count
regexp {area ([0-9.]+)} $results -> cell_area
regexp {worst slack (-?[0-9.]+)} $results -> worst_slack
set clock_gates 0
foreach line [split [read [set channel [open $out_dir/cells.txt]]] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+__s?dlclkp_} $line -> count]} {
        incr clock_gates $count
    }
}
close $channel
set channel [open $out_dir/counts.txt w]
puts $channel "level $level"
puts $channel "cells $cell_count"
puts $channel "flops $register_count"
puts $channel "clock_gates $clock_gates"
puts $channel "area_um2 $cell_area"
puts $channel "worst_slack_ns $worst_slack"
close $channel
write_reference -findings $out_dir/$level.ref.findings $out_dir/$level.ref.v
