# a delay cell in front of one flip-flop's clock pin
set source [lindex $netlists 0]
set channel [open $source r]
set text [read $channel]
close $channel
if {![regexp -indices {sky130_fd_sc_hd__sdfxtp_\d+ [^\n]*\n(?:[^;]*?)\.CLK\(([^)]+)\)} $text -> net]} {
    error "no flip-flop clock pin in $source"
}
set edited [string replace $text {*}$net late_clock]
set clock [string range $text {*}$net]
set delay "  wire late_clock;\n  sky130_fd_sc_hd__clkdlybuf4s50_1 late_clock_delay (.A($clock), .X(late_clock));\nendmodule"
set end [string last endmodule $edited]
set edited [string replace $edited $end [expr {$end + 8}] $delay]
set copy $out/late_register.v
set channel [open $copy w]
puts $channel $edited
close $channel
set netlists [list $copy]
