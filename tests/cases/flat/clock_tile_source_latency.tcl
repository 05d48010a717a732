# a source latency that takes the insertion past its limit
proc case_edit {} {
    set_clock_latency -source 5.0 [get_clocks net_clk]
}
