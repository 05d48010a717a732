# placed timing at the slow corner, and the placed DEF
set results build/noc_tile/results/sky130hd/noc_tile/base
set reports build/noc_tile
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/placed_setup.txt
report_checks -corner fast -path_delay min -group_path_count 3 > $reports/placed_hold.txt
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
set tns [total_negative_slack -corner slow -max]

# utilization of the core by cells and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area 0.0
set count 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
    if {[string match sky130_fd_sc_hd__sdfxtp_* [$master getName]]} {
        incr scan_flops
    } elseif {[regexp {__(df|edf|dl[rx])} [$master getName]]} {
        incr flops
    }
}
set summary [open $reports/placed_summary.txt w]
foreach line [list \
    [format "setup_slack_slow_ns %.3f" $setup] \
    [format "setup_tns_slow_ns %.3f" $tns] \
    [format "hold_slack_fast_ns %.3f" $hold] \
    "cells $count" \
    "scan_flops $scan_flops" \
    "plain_flops $flops" \
    [format "cell_area_um2 %.0f" $area] \
    [format "core_area_um2 %.0f" $core_area] \
    [format "utilization %.3f" [expr {$area / $core_area}]]] {
    puts $line
    puts $summary $line
}
close $summary

write_def $reports/placed.def
