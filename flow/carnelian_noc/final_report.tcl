# each corner reads the extracted parasitics
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set reports $::env(REPORTS_DIR)
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt

set summary [open $reports/final_summary.txt w]
foreach line [list \
    [format "setup_slack_slow_ns %.3f" [worst_slack -corner slow -max]] \
    [format "setup_tns_slow_ns %.3f" [total_negative_slack -corner slow -max]] \
    [format "setup_slack_fast_ns %.3f" [worst_slack -corner fast -max]] \
    [format "hold_slack_fast_ns %.3f" [worst_slack -corner fast -min]] \
    [format "hold_tns_fast_ns %.3f" [total_negative_slack -corner fast -min]] \
    [format "hold_slack_slow_ns %.3f" [worst_slack -corner slow -min]]] {
    puts $line
    puts $summary $line
}
close $summary

set clock_report $reports/clock_tree.txt
source [file dirname [info script]]/clock_report.tcl
