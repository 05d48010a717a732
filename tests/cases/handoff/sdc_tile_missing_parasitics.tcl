# parasitics that were never extracted
set parasitics [list . $out/noc_tile_slow.spef]
