move_pin {outer_y_rx_valid[0]} met2 60.03 0.5 0.14 1.0
