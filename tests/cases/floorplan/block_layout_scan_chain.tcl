[[$block findInst u_tile_ne] findITerm {scan_in[2]}] disconnect
