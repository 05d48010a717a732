# a clock-path slew limit below the tree's slew
proc case_edit {} {
    set_max_transition 0.2 -clock_path [all_clocks]
}
