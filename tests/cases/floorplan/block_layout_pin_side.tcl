move_pin {agent_ne_e_rx_valid[0]} met2 [expr {[$die xMax] / double($dbu) - 60.03}] [expr {[$die yMax] / double($dbu) - 0.5}] 0.14 1.0
