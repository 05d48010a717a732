# latency and skew of each clock at each corner, the tiles' own trees included
set channel [open $clock_report w]
foreach corner {slow fast} {
    puts $channel "corner $corner"
    with_output_to_variable text [list report_clock_latency -include_internal_latency -corner $corner -digits 3]
    puts $channel $text
    with_output_to_variable text [list report_clock_skew -include_internal_latency -corner $corner -digits 3]
    puts $channel $text
}

# net_clk arrival at the slow corner by kind of sink: the block's registers, the SRAMs' clock pins and the
# tiles' clock pins, where each tile's own tree starts
set kinds {}
set sinks [all_registers -edge_triggered -clock_pins]
foreach cell [get_cells -filter "ref_name == noc_tile || ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in {net_clk clk0 clk1}} {
            lappend sinks $pin
        }
    }
}
foreach pin $sinks {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} continue
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\(net_clk \^\) r ([-0-9.eE]+):([-0-9.eE]+)} $text -> early late]} continue
    switch -glob $master {
        noc_tile { set kind "tile clock pins" }
        sky130_sram_* { set kind "SRAM clock pins" }
        default { set kind "block registers" }
    }
    dict lappend kinds $kind [expr {($early + $late) / 2}]
}
puts $channel "net_clk arrival at the slow corner, in ns: sinks, least, mean, largest"
dict for {kind times} $kinds {
    puts $channel [format "%-18s %5d %7.3f %7.3f %7.3f" $kind [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $channel
