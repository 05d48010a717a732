# one pin left out of the abstract
set start [string first "  PIN agent_ne_e_rx_credit\[0\]\n" $lef]
set end [string first "  END agent_ne_e_rx_credit\[0\]\n" $lef]
if {$start < 0 || $end < 0} {
    error "no pin agent_ne_e_rx_credit\[0\]"
}
set lef [string replace $lef $start [expr {$end + [string length "  END agent_ne_e_rx_credit\[0\]\n"] - 1}]]
