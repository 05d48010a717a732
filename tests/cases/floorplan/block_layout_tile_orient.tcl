set tile [$block findInst u_tile_se]
$tile setPlacementStatus PLACED
$tile setOrient R0
