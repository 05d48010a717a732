# one link output without its output delay
proc case_edit {} {
    unset_output_delay -clock net_clk [get_ports {outer_y_tx_data[3]}]
}
