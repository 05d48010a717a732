# Free sites of a filled, routed design are the sites under its fill cells. New cells are put into them
# directly, near a given point, so that every start cell keeps its place and a group stays compact.

proc free_sites_init {fillers} {
    set ::free_sites_under_wire 0
    set block [ord::get_db_block]
    set ::free_site_width [[lindex [$block getRows] 0] getSite]
    set ::free_site_width [$::free_site_width getWidth]
    set ::free_row_orient [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set ::free_row_orient $y [$row getOrient]
    }

    # spans of fill per row, joined where they touch
    set spans [dict create]
    foreach filler $fillers {
        lassign $filler name master x y orient
        set width [[[ord::get_db] findMaster $master] getWidth]
        dict lappend spans $y [list $x [expr {$x + $width}]]
    }
    set ::free_spans [dict create]
    foreach y [dict keys $spans] {
        set joined {}
        foreach span [lsort -integer -index 0 [dict get $spans $y]] {
            lassign $span left right
            if {[llength $joined] > 0 && [lindex $joined end 1] == $left} {
                lset joined end 1 $right
            } else {
                lappend joined [list $left $right]
            }
        }
        dict set ::free_spans $y $joined
    }

    # met1 and met2 of the start per 5 um bin; new cells go where little wire lies over them, since each one
    # under another net's met1 makes the router move that net
    set dbu [$block getDbUnitsPerMicron]
    set ::wire_bin [expr {5 * $dbu}]
    set ::wire_density [dict create]
    set first_row [lindex [$block getRows] 0]
    set row_base [lindex [$first_row getOrigin] 1]
    set row_height [[$first_row getSite] getHeight]
    set taken [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "met1"} {
                set first [expr {([$shape yMin] - $row_base) / $row_height}]
                set last [expr {([$shape yMax] - $row_base - 1) / $row_height}]
                for {set k $first} {$k <= $last} {incr k} {
                    dict lappend taken [expr {$row_base + $k * $row_height}] [list [$shape xMin] [$shape xMax]]
                }
                set weight 1.0
            } elseif {$layer eq "met2"} {
                set weight 0.5
            } else {
                continue
            }
            set key "[expr {([$shape xMin] + [$shape xMax]) / 2 / $::wire_bin}] [expr {([$shape yMin] + [$shape yMax]) / 2 / $::wire_bin}]"
            set area [expr {$weight * ([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin]) / double($dbu * $dbu)}]
            if {[dict exists $::wire_density $key]} {
                set area [expr {$area + [dict get $::wire_density $key]}]
            }
            dict set ::wire_density $key $area
        }
    }

    # free sites with no met1 over them
    set ::clear_spans [dict create]
    dict for {y spans} $::free_spans {
        set clear $spans
        if {[dict exists $taken $y]} {
            foreach taken_span [dict get $taken $y] {
                set clear [free_sites_cut $clear {*}$taken_span]
            }
        }
        dict set ::clear_spans $y $clear
    }
}

# spans less the interval left..right, kept to whole sites
proc free_sites_cut {spans left right} {
    set site $::free_site_width
    set pieces {}
    foreach span $spans {
        lassign $span span_left span_right
        if {$right <= $span_left || $left >= $span_right} {
            lappend pieces $span
            continue
        }
        set cut_left [expr {$span_left + (($left - $span_left) / $site) * $site}]
        set cut_right [expr {$span_left + (($right - $span_left + $site - 1) / $site) * $site}]
        if {$cut_left > $span_left} {
            lappend pieces [list $span_left $cut_left]
        }
        if {$cut_right < $span_right} {
            lappend pieces [list $cut_right $span_right]
        }
    }
    return $pieces
}

# weighted wire area (square microns) within a box around x y, in microns
proc free_sites_wire {x y half_width half_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0.0
    for {set ix [expr {int(($x - $half_width) * $dbu / $::wire_bin)}]} {$ix <= int(($x + $half_width) * $dbu / $::wire_bin)} {incr ix} {
        for {set iy [expr {int(($y - $half_height) * $dbu / $::wire_bin)}]} {$iy <= int(($y + $half_height) * $dbu / $::wire_bin)} {incr iy} {
            if {[dict exists $::wire_density "$ix $iy"]} {
                set total [expr {$total + [dict get $::wire_density "$ix $iy"]}]
            }
        }
    }
    return $total
}

# free area (square microns) within a box around x y, in microns
proc free_sites_area {x y half_width half_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left [expr {($x - $half_width) * $dbu}]
    set right [expr {($x + $half_width) * $dbu}]
    set bottom [expr {($y - $half_height) * $dbu}]
    set top [expr {($y + $half_height) * $dbu}]
    set area 0.0
    dict for {row_y spans} $::free_spans {
        if {$row_y < $bottom || $row_y > $top} {
            continue
        }
        foreach span $spans {
            lassign $span span_left span_right
            set overlap [expr {min($right, $span_right) - max($left, $span_left)}]
            if {$overlap > 0} {
                set area [expr {$area + $overlap * 2.72 / $dbu}]
            }
        }
    }
    return $area
}

# the point within reach of x y with room for the group (area in square microns) and the least wire over it,
# else the roomiest one
proc free_sites_best_centre {x y reach step area} {
    set best {}
    set best_score inf
    set roomiest {}
    set roomiest_area -1
    for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + $step}]} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $step}]} {
            set centre_x [expr {$x + $dx}]
            set centre_y [expr {$y + $dy}]
            set free [free_sites_area $centre_x $centre_y 20 10]
            if {$free > $roomiest_area} {
                set roomiest_area $free
                set roomiest [list $centre_x $centre_y]
            }
            if {$free < 1.5 * $area} {
                continue
            }
            set score [expr {[free_sites_wire $centre_x $centre_y 20 10] + 0.5 * (abs($dx) + abs($dy))}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $centre_x $centre_y]
            }
        }
    }
    if {$best eq {}} {
        puts "free sites: little room near $x $y, the group goes where most is free"
        return $roomiest
    }
    return $best
}

# nearest position for a cell of this width in the spans, within max_cost; {} if none
proc free_sites_search {spans_by_row target_x target_y width pad max_cost} {
    set site $::free_site_width
    set best {}
    set best_cost $max_cost
    dict for {row_y spans} $spans_by_row {
        set row_cost [expr {2.0 * abs($row_y - $target_y)}]
        if {$row_cost >= $best_cost} {
            continue
        }
        foreach span $spans {
            lassign $span left right
            set low [expr {$left + $pad}]
            set high [expr {$right - $pad - $width}]
            if {$high < $low} {
                continue
            }
            set position [expr {max($low, min($high, $target_x - $width / 2))}]
            set position [expr {$left + (($position - $left) / $site) * $site}]
            if {$position < $low} {
                set position [expr {$position + $site}]
            }
            if {$position > $high} {
                continue
            }
            set cost [expr {$row_cost + abs($position + $width / 2 - $target_x)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row_y $position]
            }
        }
    }
    return $best
}

# place each cell, the widest first, near x y: in sites clear of met1 within 30 um if any, else in the nearest
# free sites; conb_1 keeps a free site each side
proc free_sites_place {cells x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set site $::free_site_width

    set order {}
    foreach inst $cells {
        lappend order [list $inst [[$inst getMaster] getWidth]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        lassign $entry inst width
        set pad 0
        if {[string match *conb_1 [[$inst getMaster] getName]]} {
            set pad $site
        }
        set best [free_sites_search $::clear_spans $target_x $target_y $width $pad [expr {30.0 * $dbu}]]
        if {$best eq {}} {
            set best [free_sites_search $::free_spans $target_x $target_y $width $pad inf]
            incr ::free_sites_under_wire
        }
        if {$best eq {}} {
            error "free sites: no room for [$inst getName]"
        }

        lassign $best row_y position
        $inst setOrient [dict get $::free_row_orient $row_y]
        $inst setLocation $position $row_y
        $inst setPlacementStatus PLACED
        set left [expr {$position - $pad}]
        set right [expr {$position + $width + $pad}]
        dict set ::free_spans $row_y [free_sites_cut [dict get $::free_spans $row_y] $left $right]
        dict set ::clear_spans $row_y [free_sites_cut [dict get $::clear_spans $row_y] $left $right]
    }
}
