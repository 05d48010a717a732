# one pin drawn on met4 where the tables give met3
set start [string first "PIN agent_ne_e_rx_credit\[0\]\n" $lef]
if {$start < 0 || ![regexp -indices -start $start {PORT\s+LAYER met3 ;} $lef port]} {
    error "no met3 port of agent_ne_e_rx_credit\[0\]"
}
set lef [string replace $lef {*}$port [string map {met3 met4} [string range $lef {*}$port]]]
