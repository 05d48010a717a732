[[chain_flop 2 10] findITerm SCD] disconnect
