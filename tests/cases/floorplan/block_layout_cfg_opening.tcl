move_pin cfg_req met2 [expr {[$die xMax] / double($dbu) - 60.03}] 0.5 0.14 1.0
