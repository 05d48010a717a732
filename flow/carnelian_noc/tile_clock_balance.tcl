# cluster clocks: each tile's ingress registers arrive with the block's registers of the same clock
# The tree builder took a tile's clock pin as balanced once it was within its skew target, which left the tile's
# ingress registers up to 0.3 ns ahead of the egress FIFOs' read side. Port budgets count from the mean arrival,
# which the tile's 549 ingress registers set, so flat timing charged that skew to the cluster outputs. Clock
# buffers go in front of the tile's pin until the two arrive within 0.05 ns.
set tile_liberty [lsearch -inline -glob $::env(SLOW_LIB_FILES) *noc_tile_slow.lib]
set channel [open $tile_liberty]
set text [read $channel]
close $channel
if {![regexp {pin\("ingress_clk"\).*?max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+),} $text -> tile_insertion]} {
    error "tile_clock_balance: no clock tree latency of ingress_clk in $tile_liberty"
}

# late rising arrival at the slow corner, read from a report so that timing is brought up to date first
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp {\^\) r [-0-9.eE]+:([-0-9.eE]+)} $text -> late]} {
        error "tile_clock_balance: no arrival at [get_full_name $pin]"
    }
    return $late
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    expr {$total / [llength $pins]}
}

foreach position {nw ne se sw} {
    set clock cluster_${position}_clk
    set tile_pin [get_pins u_tile_${position}/ingress_clk]
    set block_pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "noc_tile"} {
            lappend block_pins $pin
        }
    }
    set block_mean [mean_arrival $block_pins]
    set added 0
    while 1 {
        set tile_mean [expr {[arrival $tile_pin] + $tile_insertion}]
        set early [expr {$block_mean - $tile_mean}]
        if {$early < 0.05 || $added == 6} break
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $tile_pin -buffer_name tile_${position}_clock_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "tile_clock_balance: %s block registers %.3f ns, tile registers %.3f ns, %d buffers added" \
        $clock $block_mean $tile_mean $added]
}
