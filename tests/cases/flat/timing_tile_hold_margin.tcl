# a hold uncertainty that no path meets
proc case_edit {} {
    set_clock_uncertainty -hold 2.0 [all_clocks]
}
