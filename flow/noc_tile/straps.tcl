# met4 straps, shared by the grid and the pin placement
set strap_width 1.6
set strap_pitch 100.28
set strap_offset 24.38
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
