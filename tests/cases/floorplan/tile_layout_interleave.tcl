set first [pin_box {inner_x_rx_data[0]}]
set second [pin_box {inner_x_tx_data[2]}]
set first_y [expr {([$first yMin] + [$first yMax]) / 2.0 / $dbu}]
set second_y [expr {([$second yMin] + [$second yMax]) / 2.0 / $dbu}]
set x [expr {[$die xMax] / double($dbu) - 0.5}]
move_pin {inner_x_rx_data[0]} met3 $x $second_y 1.0 0.3
move_pin {inner_x_tx_data[2]} met3 $x $first_y 1.0 0.3
