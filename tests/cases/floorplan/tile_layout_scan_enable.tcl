[[chain_flop 3 7] findITerm SCE] disconnect
