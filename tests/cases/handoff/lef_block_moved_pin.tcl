# one pin moved by 0.46 um along its edge
set start [string first "PIN agent_ne_e_rx_credit\[0\]\n" $lef]
if {$start < 0 || ![regexp -indices -start $start {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $lef shape]} {
    error "no shape of agent_ne_e_rx_credit\[0\]"
}
lassign [regexp -inline {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} [string range $lef {*}$shape]] -> x1 y1 x2 y2
set moved [format "RECT %.3f %.3f %.3f %.3f ;" $x1 [expr {$y1 + 0.46}] $x2 [expr {$y2 + 0.46}]]
set lef [string replace $lef {*}$shape $moved]
