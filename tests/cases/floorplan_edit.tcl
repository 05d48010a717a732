read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc move_pin {name layer x y width height} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

proc is_buffer {inst} {
    regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w*)_\d+$} [[$inst getMaster] getName]
}

# the load of a net on a given pin, through buffers
proc load_on {net pin} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin} {
                return $inst
            }
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    error "no load on $pin"
}

# flops of scan chain k by position, and the last one
proc chain_flop {chain position} {
    global block
    set inst [load_on [[$block findBTerm "scan_in\[$chain\]"] getNet] SCD]
    for {set step 0} {$step < $position} {incr step} {
        set inst [load_on [[$inst findITerm Q] getNet] SCD]
    }
    return $inst
}

proc last_chain_flop {chain} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

source $::env(CASE_EDIT)
write_db $::env(CASE_RESULT)
