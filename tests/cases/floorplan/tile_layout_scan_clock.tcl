set flop [chain_flop 0 5]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm ingress_clk] getNet]
