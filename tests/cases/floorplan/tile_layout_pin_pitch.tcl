set box [pin_box {cfg_addr[0]}]
move_pin {cfg_addr[1]} met3 0.5 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.68}] 1.0 0.3
