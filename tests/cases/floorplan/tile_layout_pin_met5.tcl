set box [pin_box {egress_valid[0]}]
move_pin {egress_valid[0]} met5 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu) - 0.8}] 1.6 1.6
