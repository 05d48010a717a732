set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set design $::env(CHECK_DESIGN)
set violations 0
set warnings 0

proc violation {message} {
    global level violations
    incr violations
    puts "floorplan $level: $message"
}

proc warning {message} {
    global level warnings
    incr warnings
    puts "floorplan $level: warning: $message"
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# design
if {![file exists $design]} {
    puts "floorplan $level: no database $design"
    exit 2
}
if {[file extension $design] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# cell classes
proc is_buffer {master_name} {
    regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master_name
}

proc is_inverter {master_name} {
    regexp {__(inv|bufinv|clkinv|clkinvlp)_\d+$} $master_name
}

proc is_clock_gate {master_name} {
    regexp {__s?dlclkp_\d+$} $master_name
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && [regexp {__s?e?df} [$master getName]]}
}

proc is_scan_flop {inst} {
    expr {[is_flop $inst] && [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the port that feeds a clock net, through buffers and clock gates
proc clock_root {net} {
    global clock_roots
    if {$net eq "NULL"} {
        return ""
    }
    set start $net
    if {[info exists clock_roots($start)]} {
        return $clock_roots($start)
    }
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_clock_gate $master_name]} {
            set input [$inst findITerm CLK]
        } elseif {[is_buffer $master_name]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    set clock_roots($start) $root
    return $root
}

# loads of a net through buffers and inverters, each with the number of inversions on its way
proc loads_of {net} {
    set loads {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend loads [list $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_buffer $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + [is_inverter $master_name]}]]
                    }
                }
            } else {
                lappend loads [list $iterm $inversions]
            }
        }
    }
    return $loads
}

# the flop that drives a net, through buffers and inverters
proc source_flop {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return $inst
        }
        if {![is_buffer [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc first_stage_of {inst} {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
        return ""
    }
    set source [source_flop [$d_pin getNet]]
    if {$source eq ""} {
        return ""
    }
    set own [clock_root [[$inst findITerm CLK] getNet]]
    set other [clock_root [[$source findITerm CLK] getNet]]
    if {$own ne $other} {
        return $other
    }
    return ""
}

proc bit_name {base index} {
    return "$base\[$index\]"
}

# pin shapes: name, edge, layer and position along the edge
proc pin_shapes {} {
    global block die
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            violation "pin $name is not placed"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
            violation "pin $name is not on an edge of the die"
            continue
        }
        lappend shapes [list $name $edge $layer $position]
    }
    return $shapes
}

# sides: the first pattern that matches a pin's name gives its side
proc check_sides {shapes rules} {
    global die_width die_height
    set edge_layers {north {met2 met4} south {met2 met4} east met3 west met3}
    foreach shape $shapes {
        lassign $shape name edge layer position
        set wanted ""
        foreach {pattern side} $rules {
            if {[regexp $pattern $name]} {
                set wanted $side
                break
            }
        }
        switch $wanted {
            "" {
                violation "pin $name has no side in the floorplan targets"
                continue
            }
            southeast {
                if {$edge eq "south"} {
                    set distance [expr {$die_width - $position}]
                } elseif {$edge eq "east"} {
                    set distance $position
                } else {
                    violation "pin $name is on the $edge edge, not at the south-east corner"
                    continue
                }
                if {$distance > 50.0} {
                    violation [format "pin %s is %.1f um from the south-east corner, more than 50 um" $name $distance]
                }
            }
            southwest {
                if {$edge ne "south"} {
                    violation "pin $name is on the $edge edge, not south"
                    continue
                }
                if {$position >= $die_width / 2} {
                    violation [format "pin %s is at x %.1f um, not west of the middle (%.1f um)" $name $position [expr {$die_width / 2}]]
                }
            }
            default {
                if {$edge ne $wanted} {
                    violation "pin $name is on the $edge edge, not $wanted"
                    continue
                }
            }
        }
        if {$layer ni [dict get $edge_layers $edge]} {
            violation "pin $name on the $edge edge is on $layer, not [join [dict get $edge_layers $edge] { or }]"
        }
    }
}

# spacing of neighbouring pins on one layer and edge, in tracks
proc check_pitch {shapes} {
    set track {met2 0.46 met3 0.68 met4 0.92}
    set groups {}
    foreach shape $shapes {
        lassign $shape name edge layer position
        dict lappend groups "$edge $layer" [list $name $position]
    }
    dict for {key group} $groups {
        lassign $key edge layer
        if {![dict exists $track $layer]} continue
        set least [expr {1.5 * [dict get $track $layer]}]
        set previous ""
        foreach entry [lsort -real -index 1 $group] {
            if {$previous ne "" && [lindex $entry 1] - [lindex $previous 1] < $least - 0.001} {
                violation [format "pins %s and %s on the %s edge (%s) are %.3f um apart, less than %.3f um" \
                    [lindex $previous 0] [lindex $entry 0] $edge $layer \
                    [expr {[lindex $entry 1] - [lindex $previous 1]}] $least]
            }
            set previous $entry
        }
    }
}

# routing layers and signal shapes above the top one
proc check_layers {bottom top} {
    global tech block
    foreach {variable wanted} [list MIN_ROUTING_LAYER $bottom MAX_ROUTING_LAYER $top] {
        if {![info exists ::env($variable)]} {
            violation "$variable is not set in the flow settings"
        } elseif {$::env($variable) ne $wanted} {
            violation "$variable is $::env($variable), not $wanted"
        }
    }
    set top_level [[$tech findLayer $top] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    violation "pin [$bterm getName] has a shape on [$layer getName], above $top"
                }
            }
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set highest 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name [$layer getName]
            }
        }
        if {$highest > $top_level} {
            violation "net [$net getName] is routed on $highest_name, above $top"
        }
    }
}

# the scan chain from scan_in[k]: flops and tile hops in order, or a break
# A tile hop enters an instance at its scan_in[j] pin and leaves at scan_out[j], so the tile's own
# chains are taken as the tile check found them.
proc trace_chain {index} {
    global block chain_of
    set bterm [$block findBTerm [bit_name scan_in $index]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        violation "scan chain $index: no net on scan_in\[$index\]"
        return {}
    }
    set net [$bterm getNet]
    set chain {}
    set end [bit_name scan_out $index]
    while 1 {
        set next {}
        set reached ""
        foreach load [lmap entry [loads_of $net] {lindex $entry 0}] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_* [$load getName]]} {
                    set reached [$load getName]
                }
                continue
            }
            set pin [[$load getMTerm] getName]
            set inst [$load getInst]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend next [list $inst ""]
            } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> hop] && [[$inst getMaster] isBlock]} {
                lappend next [list $inst $hop]
            }
        }
        if {$reached ne "" && [llength $next]} {
            violation "scan chain $index forks to $reached and [llength $next] scan inputs"
            return $chain
        }
        if {$reached ne ""} {
            if {$reached ne $end} {
                violation "scan chain $index ends on $reached, not $end"
            }
            return $chain
        }
        if {[llength $next] != 1} {
            set after [expr {[llength $chain] ? [element_name [lindex $chain end]] : "scan_in\[$index\]"}]
            if {[llength $next]} {
                violation "scan chain $index forks after $after to [llength $next] scan inputs"
            } else {
                violation "scan chain $index breaks after $after"
            }
            return $chain
        }
        set element [lindex $next 0]
        if {[info exists chain_of($element)]} {
            violation "scan chain $index meets [element_name $element] a second time (first on chain $chain_of($element))"
            return $chain
        }
        set chain_of($element) $index
        lappend chain $element
        lassign $element inst hop
        if {$hop eq ""} {
            set net [[$inst findITerm Q] getNet]
        } else {
            set net [[$inst findITerm [bit_name scan_out $hop]] getNet]
        }
        if {$net eq "NULL"} {
            violation "scan chain $index breaks after [element_name $element]"
            return $chain
        }
    }
}

proc element_name {element} {
    lassign $element inst hop
    if {$hop eq ""} {
        return [$inst getName]
    }
    return "[$inst getName]/scan_in\[$hop\]"
}

# clock of a chain element; a tile's chains 0 to 3 run on its net_clk and chain 4 on its ingress_clk
proc element_clock {element} {
    lassign $element inst hop
    if {$hop eq ""} {
        return [clock_root [[$inst findITerm CLK] getNet]]
    }
    set pin [expr {$hop < 4 ? "net_clk" : "ingress_clk"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    return [clock_root [$iterm getNet]]
}

proc check_scan {chain_clocks tile_chains} {
    global block chain_of level
    array unset chain_of

    # Spare flip-flops stay outside the chains with every input but the clock on a tie cell, so that a
    # metal-only change can use them. A spare with another input on anything else is a fault.
    set spares {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || ![string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq "" || ![string match *conb_1 [[[$driver getInst] getMaster] getName]]} {
                violation "spare flop [$inst getName] has [[$iterm getMTerm] getName] on no tie cell"
            }
        }
        dict set spares $inst 1
    }
    puts "floorplan $level: [dict size $spares] spare flops outside the chains"

    # every flop a scan flop
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [dict exists $spares $inst]} continue
        if {![is_scan_flop $inst]} {
            violation "flop [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
            continue
        }
        lappend flops $inst
    }

    # scan_en to every scan enable
    set enable [$block findBTerm scan_en]
    set enabled {}
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        violation "no net on scan_en"
    } else {
        foreach entry [loads_of [$enable getNet]] {
            lassign $entry load inversions
            if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
                dict set enabled [$load getInst] [expr {$inversions % 2}]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $spares $inst]} continue
        if {![dict exists $enabled $inst]} {
            violation "scan_en does not reach SCE of [$inst getName]"
        } elseif {[dict get $enabled $inst]} {
            violation "scan_en reaches SCE of [$inst getName] inverted"
        }
    }

    # chains and their clocks
    set index 0
    foreach wanted $chain_clocks {
        set chain [trace_chain $index]
        foreach element $chain {
            set clock [element_clock $element]
            if {$clock ne $wanted} {
                violation "scan chain $index holds [element_name $element], clocked from '$clock', not $wanted"
            }
        }
        if {[llength $chain]} {
            set last [lindex $chain end]
            if {[lindex $last 1] eq ""} {
                set other [first_stage_of [lindex $last 0]]
                if {$other ne ""} {
                    violation "scan chain $index ends on [element_name $last], the first stage of a synchronizer from $other"
                }
            }
        }
        puts "floorplan $level: scan chain $index: [llength $chain] elements on $wanted"
        incr index
    }
    set extra [$block findBTerm [bit_name scan_in $index]]
    if {$extra ne "NULL"} {
        violation "port scan_in\[$index\] exists beyond the [llength $chain_clocks] chains"
    }

    # every flop and tile chain on one chain
    foreach inst $flops {
        if {![info exists chain_of([list $inst ""])]} {
            violation "scan flop [$inst getName] is on no chain"
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        for {set hop 0} {$hop < $tile_chains} {incr hop} {
            if {[$inst findITerm [bit_name scan_in $hop]] eq "NULL"} continue
            if {![info exists chain_of([list $inst $hop])]} {
                violation "chain $hop of [$inst getName] is on no block chain"
            }
        }
    }
}

proc core_utilization {} {
    global block dbu
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set area 0.0
    set taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } elseif {![string match CORE* [$master getType]]} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return [list [expr {$area / $core_area}] $taps]
}

# tile
if {$level eq "tile" && $stage eq "floorplan"} {
    lassign [core_utilization] utilization taps
    if {$taps == 0} {
        puts "floorplan tile: no taps in $design yet"
        exit 3
    }
    puts [format "floorplan tile: utilization %.1f%% with %d taps" [expr {100 * $utilization}] $taps]
    if {abs($utilization - 0.58) > 0.01} {
        violation [format "starting utilization is %.1f%%, not 58%% +-1" [expr {100 * $utilization}]]
    }
}

if {$level eq "tile" && $stage eq "layout"} {
    check_layers met1 met4
    set shapes [pin_shapes]
    check_sides $shapes {
        {^net_clk$} southeast
        {^(net_rst_n|ingress_rst_n|ingress_clk)$} west
        {^(outer_x|cfg|scan)_} west
        {^(outer_y|ingress|egress)_} north
        {^inner_x_} east
        {^inner_y_} south
    }
    check_pitch $shapes

    # inner edges interleaved
    foreach {link edge} {inner_x east inner_y south} {
        set order {}
        foreach shape $shapes {
            if {[lindex $shape 1] eq $edge} {
                lappend order [list [lindex $shape 0] [lindex $shape 3]]
            }
        }
        set order [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
        set count [llength $order]
        for {set i 0} {$i < $count} {incr i} {
            set name [lindex $order $i]
            if {![string match ${link}_tx_data* $name]} continue
            set paired 0
            foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
                if {$j >= 0 && $j < $count && [string match ${link}_rx_* [lindex $order $j]]} {
                    set paired 1
                }
            }
            if {!$paired} {
                violation "pin $name on the $edge edge has no ${link}_rx pin beside it"
            }
        }
    }

    check_scan {net_clk net_clk net_clk net_clk ingress_clk} 0
}

# block
if {$level eq "block"} {
    set area [expr {$die_width * $die_height / 1e6}]
    set aspect [expr {$die_width / $die_height}]
    puts [format "floorplan block: die %.1f x %.1f um, %.3f mm2, aspect %.3f" $die_width $die_height $area $aspect]
    if {$aspect < 0.9 || $aspect > 1.1} {
        violation [format "die aspect ratio %.3f is outside 0.9 to 1.1" $aspect]
    }
    if {$area > 7.0} {
        violation [format "die area %.3f mm2 is above 7 mm2" $area]
    } elseif {$area > 6.8} {
        warning [format "die area %.3f mm2 is above 6.8 mm2" $area]
    }

    # tiles in a 2x2 grid
    set boxes {}
    foreach {name orient} {u_tile_nw R0 u_tile_ne MY u_tile_se R180 u_tile_sw MX} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            violation "no tile instance $name"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            violation "$name is placed [$inst getOrient], not $orient"
        }
        set box [$inst getBBox]
        dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    if {[dict size $boxes] == 4} {
        foreach {west east} {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
            lassign [dict get $boxes $west] west_x0 west_y0 west_x1 west_y1
            lassign [dict get $boxes $east] east_x0 east_y0 east_x1 east_y1
            set channel [expr {$east_x0 - $west_x1}]
            if {$channel < 0 || $west_y1 <= $east_y0 || $east_y1 <= $west_y0} {
                violation "$east does not stand east of $west in one row"
            } elseif {$channel > 40.0} {
                violation [format "channel between %s and %s is %.1f um wide, more than 40 um" $west $east $channel]
            }
        }
        foreach {north south} {u_tile_nw u_tile_sw u_tile_ne u_tile_se} {
            lassign [dict get $boxes $north] north_x0 north_y0 north_x1 north_y1
            lassign [dict get $boxes $south] south_x0 south_y0 south_x1 south_y1
            set channel [expr {$north_y0 - $south_y1}]
            if {$channel < 0 || $north_x1 <= $south_x0 || $south_x1 <= $north_x0} {
                violation "$south does not stand south of $north in one column"
            } elseif {$channel > 40.0} {
                violation [format "channel between %s and %s is %.1f um wide, more than 40 um" $north $south $channel]
            }
        }
    }

    # macros
    set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match sky130_sram_* [$master getName]]} continue
        incr macros
        set name [$inst getName]
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            violation "macro $name is placed [$inst getOrient]"
        }
        set box [$inst getBBox]
        set margins [list west [microns [expr {[$box xMin] - [$die xMin]}]] \
            east [microns [expr {[$die xMax] - [$box xMax]}]] \
            south [microns [expr {[$box yMin] - [$die yMin]}]] \
            north [microns [expr {[$die yMax] - [$box yMax]}]]]
        foreach {edge margin} $margins {
            if {$margin < 0} {
                violation [format "macro %s reaches %.1f um beyond the %s edge of the die" $name [expr {-$margin}] $edge]
            } elseif {$margin < 20.0} {
                violation [format "macro %s is %.1f um from the %s edge, less than 20 um" $name $margin $edge]
            }
        }
        set kept [expr {[$inst getHalo] ne "NULL"}]
        foreach blockage $blockages {
            if {[$blockage xMin] <= [$box xMax] && [$blockage xMax] >= [$box xMin] &&
                [$blockage yMin] <= [$box yMax] && [$blockage yMax] >= [$box yMin] &&
                ([$blockage xMin] < [$box xMin] || [$blockage xMax] > [$box xMax] ||
                 [$blockage yMin] < [$box yMin] || [$blockage yMax] > [$box yMax])} {
                set kept 1
            }
        }
        if {!$kept} {
            violation "macro $name has neither a halo nor a blockage around it"
        }
    }
    puts "floorplan block: $macros SRAM macros"
    if {$macros == 0} {
        violation "no SRAM macro in $design"
    }

    check_layers met1 met5
    set shapes [pin_shapes]
    check_sides $shapes {
        {^agent_(nw|ne)_n_} north
        {^cluster_nw_} north
        {^agent_(ne|se)_e_} east
        {^cluster_ne_} east
        {^agent_(se|sw)_s_} south
        {^cluster_se_} south
        {^(cfg_|scan_|net_clk$|net_rst_n$)} southwest
        {^agent_(sw|nw)_w_} west
        {^cluster_sw_} west
    }
    check_pitch $shapes

    check_scan {net_clk net_clk net_clk net_clk cluster_nw_clk cluster_ne_clk cluster_se_clk cluster_sw_clk cfg_clk} 5
}

if {$violations} {
    puts "floorplan $level: FAIL, $violations violations in $design"
    exit 1
}
puts "floorplan $level: PASS, $stage of $design with $warnings warnings"
exit 0
