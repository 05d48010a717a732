# the built tree at both corners, before routing
set results build/noc_tile/results/sky130hd/noc_tile/base
set reports build/noc_tile/reports/sky130hd/noc_tile/base
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $results/4_cts.odb
read_sdc $results/4_cts.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -corner slow -path_delay max -group_path_count 5 > $reports/tree_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/tree_hold.txt
set summary [open $reports/tree_summary.txt w]
foreach line [list \
    [format "setup_slack_slow_ns %.3f" [worst_slack -corner slow -max]] \
    [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]] \
    [format "hold_slack_fast_ns %.3f" [worst_slack -corner fast -min]]] {
    puts $line
    puts $summary $line
}
close $summary

set clock_report $reports/tree_clock_tree.txt
source [file dirname [info script]]/clock_report.tcl
