set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set positions {nw ne se sw}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach name {A CLK} {
            set input [[$driver getInst] findITerm $name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc output_net {block inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# a tie cell that drove a scan output goes once it drives nothing else
proc remove_tie {net keep} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: [$net getName] is driven by no tie cell"
    }
    $driver disconnect
    set inst [$driver getInst]
    set idle 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set idle 0
        }
    }
    if {$idle} {
        odb::dbInst_destroy $inst
    }
    if {$net ne $keep && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# nearest neighbour from the start point; a synchronizer's first stage never ends a chain
proc order_chain {flops start} {
    lassign $start x y
    set left $flops
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        lassign [lrange $entry 1 2] x y
    }
    while {[llength $order] > 1 && [string match *first_stage* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

# flops by clock
set groups {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: no clock port behind [$inst getName]"
    }
    dict lappend groups $clock [list $inst {*}[centre $inst]]
}
dict for {clock flops} $groups {
    puts "scan stitch: $clock clocks [llength $flops] flops"
}

# chain heads and the block's flops for each chain
# The block's flops follow the tile chains of their clock: a quarter of the net_clk flops behind the tiles'
# chains 0 to 3, cluster p's flops behind tile p's chain 4, and the cfg_clk flops alone on chain 8.
set centre_x [expr {double([[$block getDieArea] xMax]) / 2}]
set centre_y [expr {double([[$block getDieArea] yMax]) / 2}]
set network [lmap entry [dict get $groups net_clk] {
    list {*}$entry [expr {atan2([lindex $entry 2] - $centre_y, [lindex $entry 1] - $centre_x)}]
}]
set network [lsort -real -index 3 $network]
set count [llength $network]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set share [lrange $network [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
    dict set chains $chain [list [[$block findInst u_tile_sw] findITerm "scan_out\[$chain\]"] $share]
}
foreach position $positions {
    set chain [expr {4 + [lsearch $positions $position]}]
    dict set chains $chain [list [[$block findInst u_tile_$position] findITerm "scan_out\[4\]"] [dict get $groups cluster_${position}_clk]]
}
dict set chains 8 [list "" [dict get $groups cfg_clk]]
if {[dict size $groups] != 6} {
    error "scan stitch: flops on [dict size $groups] clocks, not 6"
}

# stitch
dict for {chain entry} $chains {
    lassign $entry head flops
    if {$head ne ""} {
        # the tile's chain output moves to the block's first flop, and the last flop drives its old net
        set tail_net [$head getNet]
        $head disconnect
        set previous [odb::dbNet_create $block scan_chain_${chain}_head]
        $head connect $previous
        set start [centre $head]
    } else {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        set start [centre [lindex [$port getBPins] 0]]
        set tail_net ""
    }
    set order [order_chain $flops $start]
    set index 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst scan_chain_${chain}_$index]
        incr index
    }
    set last [lindex $order end]

    if {$tail_net eq ""} {
        # scan_out[8] takes the last flop in place of its tie
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [driver_of $out_net]
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL"} {
            set tie_net [$input getNet]
            $input disconnect
            $input connect $previous
        } else {
            set tie_net $out_net
            set tail_net $out_net
        }
        remove_tie $tie_net $tail_net
    }
    if {$tail_net eq ""} {
        puts "scan stitch: chain $chain has [llength $order] flops, the last [$last getName]"
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_chain_${chain}_tail]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $tail_net
    $buffer setLocation {*}[lmap value [centre $last] {expr {round($value)}}]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain has [llength $order] flops, the last [$last getName]"
}
global_connect
