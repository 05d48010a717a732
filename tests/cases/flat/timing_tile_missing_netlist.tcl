set netlists [list $out/noc_tile.v]
