# Spare cells for metal-only fixes.
# A group stands near each target {name x y} (microns). Every input is tied to the group's tie cell,
# outputs stay open. The flip-flop's clock is tied low here; the caller puts it on a clock.

set ::spare_group_cells {
    inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 xor2_1 mux2_2 buf_4 sdfxtp_1
}
set ::spare_library sky130_fd_sc_hd__

proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc insert_spares {targets} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spares {}
    set ::spare_groups {}

    foreach target $targets {
        lassign $target group x y

        # tie cell of the group
        set tie_name spare_${group}_tie
        set tie_master [$db findMaster ${::spare_library}conb_1]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        set low [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm LO] connect $low
        lappend spares $tie
        set cells [list $tie]

        set index 0
        foreach cell $::spare_group_cells {
            set master [$db findMaster ${::spare_library}$cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell"
            }
            set inst [odb::dbInst_create $block $master spare_${group}_${index}_$cell]
            foreach pin [spare_input_pins $master] {
                [$inst findITerm $pin] connect $low
            }
            lappend spares $inst
            lappend cells $inst
            incr index
        }

        # before detailed placement the group is stacked at its target and the legaliser spreads it
        if {![info exists ::free_spans]} {
            set dbu [$block getDbUnitsPerMicron]
            foreach inst $cells {
                $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $inst setPlacementStatus PLACED
            }
            lappend ::spare_groups [list $group $x $y $x $y [llength $cells]]
            continue
        }

        # in a routed design the group goes where the start has room and little wire near its target
        set area 0.0
        foreach inst $cells {
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
        }
        lassign [free_sites_best_centre $x $y 40 5 $area] centre_x centre_y
        free_sites_place $cells $centre_x $centre_y
        lappend ::spare_groups [list $group $x $y $centre_x $centre_y [llength $cells]]
    }
    return $spares
}

# where each group stands, and how far its cells lie from the group's centre
proc spare_report {channel cells} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach group $::spare_groups {
        lassign $group name target_x target_y centre_x centre_y count
        set spread 0.0
        foreach inst $cells {
            if {![string match spare_${name}_* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y)}]
            set spread [expr {max($spread, $distance)}]
        }
        puts $channel [format "spare_group %s target %.1f %.1f centre %.1f %.1f cells %d spread_um %.1f" \
            $name $target_x $target_y $centre_x $centre_y $count $spread]
    }
}

# Each spare flip-flop's clock goes on the leaf net (leaf buffers whose name fits the pattern) with the nearest
# flip-flop, among leaves driven at strength 4 or more that clock no macro. A flip-flop farther than reach
# (microns) from every such flip-flop is removed, since a longer branch breaks the clock slew limit, and its
# group keeps its gates alone. Returns the leaf nets that gained a sink.
proc spare_clocks {spares pattern reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sinks {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![regexp {_(4|6|8|12|16)$} [[$inst getMaster] getName]]} {
            continue
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        # A leaf that feeds a clock gate or a hardened block is reached earlier than the registers (the tree
        # builder puts the gates ahead of their branches), so a spare flop on it would set the skew.
        set points {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match *lclkp* [$master getName]]} {
                set points {}
                break
            }
            if {[$iterm isInputSignal]} {
                lappend points [[$iterm getInst] getLocation]
            }
        }
        if {[llength $points]} {
            lappend sinks $net $points
        }
    }
    if {[llength $sinks] == 0} {
        error "spares: no leaf buffer fits $pattern"
    }
    set nets {}
    foreach inst $spares {
        if {![string match *sdfxtp_1 [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set clock NULL
        set distance inf
        foreach {net points} $sinks {
            foreach point $points {
                set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$d < $distance} {
                    set distance $d
                    set clock $net
                }
            }
        }
        if {$distance > $reach * $dbu} {
            puts "spares: [$inst getName] left out, [format %.1f [expr {$distance / double($dbu)}]] um from the nearest leaf's flip-flop"
            set held {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend held $net
                }
            }
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            foreach net $held {
                $net setDoNotTouch 1
            }
            continue
        }
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $clock
        $inst setDoNotTouch $keep
        if {[lsearch -exact $nets $clock] < 0} {
            lappend nets $clock
        }
        puts "spares: [$inst getName] on [$clock getName], [format %.1f [expr {$distance / double($dbu)}]] um from its nearest sink"
    }
    return $nets
}
