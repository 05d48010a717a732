# port budgets against the built tree
set ::clock_tree_built 1
source $::env(NOC_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

source [file dirname [info script]]/padding.tcl
detailed_placement
check_placement -verbose
