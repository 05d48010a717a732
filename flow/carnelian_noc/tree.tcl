# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CARNELIAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file dirname [info script]]/tile_clock_balance.tcl

repair_timing_helper

source [file dirname [info script]]/padding.tcl
detailed_placement
check_placement -verbose
