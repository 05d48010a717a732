# Targets of spare groups: a grid over the core, and one group at the centre of each named set of registers.
# Grid points where no row has free sites nearby are dropped by the caller's legaliser check.

proc spare_centre {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no cell matches $patterns"
    }
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

proc spare_grid {columns rows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
    set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $width / $columns}]
            set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $height / $rows}]
            lappend points [list [format "g%02d" [expr {$row * $columns + $column}]] $x $y]
        }
    }
    return $points
}

# further targets at the logic cell farthest from every target, until every logic cell lies within reach (microns)
proc spare_cover {targets reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set added {}
    while {1} {
        set farthest {}
        set distance 0.0
        foreach cell $cells {
            lassign $cell x y
            set nearest inf
            foreach target [concat $targets $added] {
                lassign $target name target_x target_y
                set nearest [expr {min($nearest, hypot($x - $target_x, $y - $target_y))}]
            }
            if {$nearest > $distance} {
                set distance $nearest
                set farthest $cell
            }
        }
        if {$distance <= $reach} {
            return $added
        }
        lappend added [list [format "c%02d" [llength $added]] {*}$farthest]
    }
}
