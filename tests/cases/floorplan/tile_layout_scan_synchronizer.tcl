set flop [last_chain_flop 1]
[$flop findITerm D] disconnect
[$flop findITerm D] connect [[[chain_flop 4 3] findITerm Q] getNet]
