set tile [$block findInst u_tile_ne]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 60 * $dbu}] $y
