# scan chains by location: four on net_clk (scan_in/scan_out 0 to 3) and one on ingress_clk (4)
set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# the port that a clock pin is fed from, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# a buffer between an input port and its loads
proc port_buffer {block master port} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set name [string map {[ _ ] ""} $port]
    set buffer [odb::dbInst_create $block $master scan_port_buffer_$name]
    set inner [odb::dbNet_create $block scan_port_net_$name]
    set box [lindex [$bterm getBPins] 0]
    set box [$box getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
    return $inner
}

# a tie cell left without loads goes
proc remove_idle_tie {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set busy 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                set busy 1
            }
        }
        if {!$busy} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# scan flops by clock domain; synchronizer first stages are held apart
set flops {net_clk {} ingress_clk {}}
set second_stages {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root'"
    }
    set base [lindex [split [$inst getName] \$] 0]
    if {[regexp {^(.*)\.first_stage(.*)$} $base -> prefix index]} {
        dict set first_stages $prefix.q$index $inst
        continue
    }
    dict set second_stages $base $inst
    set box [$inst getBBox]
    dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# west to east in the upper half of a group and back in the lower half, so that each chain starts and ends at the west edge
proc order_group {group} {
    set by_y [lsort -integer -index 2 $group]
    set half [expr {[llength $by_y] / 2}]
    set order {}
    foreach entry [lsort -integer -index 1 [lrange $by_y $half end]] {
        lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
        lappend order [lindex $entry 0]
    }
    return $order
}

set chains {}
set network [lsort -integer -index 2 [dict get $flops net_clk]]
set count [llength $network]
for {set chain 0} {$chain < 4} {incr chain} {
    lappend chains [order_group [lrange $network [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]]
}
lappend chains [order_group [dict get $flops ingress_clk]]

# each first stage goes just ahead of its second stage, so that no chain ends on it
set partners {}
dict for {second_name first} $first_stages {
    if {![dict exists $second_stages $second_name]} {
        error "scan stitch: [$first getName] has no second stage $second_name"
    }
    dict set partners [dict get $second_stages $second_name] $first
}
set chains [lmap chain_order $chains {
    set joined {}
    foreach inst $chain_order {
        if {[dict exists $partners $inst]} {
            lappend joined [dict get $partners $inst]
        }
        lappend joined $inst
    }
    set joined
}]
puts "scan stitch: [dict size $partners] synchronizer first stages stand ahead of their second stages"

# stitch
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set chain_index 0
foreach chain_order $chains {
    set previous [port_buffer $block $buffer_master "scan_in\[$chain_index\]"]
    set position 0
    foreach inst $chain_order {
        [$inst findITerm SCD] connect $previous
        set previous [net_of $block [$inst findITerm Q] scan_chain_${chain_index}_$position]
        incr position
    }
    set last [lindex $chain_order end]
    if {[regexp {\.first_stage} [$last getName]]} {
        error "scan stitch: chain $chain_index ends on a first stage"
    }

    # scan_out takes the last flop in place of its tie
    set out_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
    set tie_net ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set tie_net [$input getNet]
                $input disconnect
                $input connect $previous
            } else {
                $iterm disconnect
                set busy 0
                foreach other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set busy 1
                    }
                }
                if {!$busy} {
                    odb::dbInst_destroy $driver
                }
                set tie_net $out_net
                set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer_scan_out$chain_index]
                [$buffer findITerm A] connect $previous
                [$buffer findITerm X] connect $out_net
                set box [[lindex [[$block findBTerm "scan_out\[$chain_index\]"] getBPins] 0] getBBox]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
            }
        }
    }
    if {$tie_net ne "" && $tie_net ne $out_net} {
        remove_idle_tie $tie_net
    }
    puts "scan stitch: chain $chain_index has [llength $chain_order] flops"
    incr chain_index
}
port_buffer $block $buffer_master scan_mode
