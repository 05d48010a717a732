set box [pin_box scan_en]
move_pin scan_en met2 0.5 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1.0 0.14
