move_pin net_clk met4 60.26 0.5 0.3 1.0
