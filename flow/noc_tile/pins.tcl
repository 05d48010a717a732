global tracks least_pitch pin_width pin_depth strap_columns die_width die_height
source [file dirname [info script]]/straps.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# tracks and pin shapes by layer
set pin_depth 1.0
foreach layer_name {met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    dict set tracks $layer_name [lmap c [lsort -integer -unique $coordinates] {expr {double($c) / $dbu}}]
    dict set least_pitch $layer_name [expr {1.5 * [$layer getPitch] / $dbu}]
    dict set pin_width $layer_name [expr {double([$layer getWidth]) / $dbu}]
}

# met4 pins keep clear of the straps' columns
set keepout 1.0
set strap_columns {}
for {set left [expr {$core_left + $strap_offset}]} {$left < $die_width} {set left [expr {$left + $strap_pitch / 2}]} {
    lappend strap_columns [list [expr {$left - $keepout}] [expr {$left + $strap_width + $keepout}]]
}

proc port_bits {block base} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend found [list 0 $name]
        } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend found [list $index $name]
        }
    }
    if {![llength $found]} {
        error "pins: no port named $base"
    }
    lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}
}

# a link as pairs of sending and receiving bits, lane by lane
proc link_pairs {block link} {
    set lanes [llength [port_bits $block ${link}_rx_valid]]
    set rx_valid [port_bits $block ${link}_rx_valid]
    set tx_valid [port_bits $block ${link}_tx_valid]
    set rx_data [port_bits $block ${link}_rx_data]
    set tx_data [port_bits $block ${link}_tx_data]
    set rx_credit [port_bits $block ${link}_rx_credit]
    set tx_credit [port_bits $block ${link}_tx_credit]
    set width [expr {[llength $rx_data] / $lanes}]
    set pairs {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend pairs [list [lindex $tx_valid $lane] [lindex $rx_valid $lane]]
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
            lappend pairs [list [lindex $tx_data $bit] [lindex $rx_data $bit]]
        }
        lappend pairs [list [lindex $rx_credit $lane] [lindex $tx_credit $lane]]
    }
    return $pairs
}

# layers of a link's pins: the sending pins of successive pairs alternate where two layers exist
proc pair_layers {pairs layers} {
    set pins {}
    set index 0
    foreach pair $pairs {
        set first [lindex $layers [expr {$index % [llength $layers]}]]
        set second [lindex $layers [expr {($index + 1) % [llength $layers]}]]
        lappend pins [list [lindex $pair 0] $first] [list [lindex $pair 1] $second]
        incr index
    }
    return $pins
}

proc alternate_layers {names layers} {
    set pins {}
    set index 0
    foreach name $names {
        lappend pins [list $name [lindex $layers [expr {$index % [llength $layers]}]]]
        incr index
    }
    return $pins
}

# places pins in order along an edge, each on the next free track of its layer
proc place_edge {edge pins start direction {dry_run 0}} {
    global tracks least_pitch pin_width pin_depth strap_columns die_width die_height
    set least_gap 0.23
    set last_any ""
    set last_same {}
    foreach pin $pins {
        lassign $pin name layer
        set candidates [dict get $tracks $layer]
        if {$direction < 0} {
            set candidates [lreverse $candidates]
        }
        set found ""
        foreach position $candidates {
            if {$direction * ($position - $start) < -1e-6} continue
            if {$last_any ne "" && $direction * ($position - $last_any) < $least_gap - 1e-6} continue
            if {[dict exists $last_same $layer] &&
                $direction * ($position - [dict get $last_same $layer]) < [dict get $least_pitch $layer] - 1e-6} continue
            if {$layer eq "met4"} {
                set blocked 0
                foreach column $strap_columns {
                    if {$position > [lindex $column 0] && $position < [lindex $column 1]} {
                        set blocked 1
                    }
                }
                if {$blocked} continue
            }
            set found $position
            break
        }
        if {$found eq ""} {
            error "pins: no room for $name on the $edge edge"
        }
        set last_any $found
        dict set last_same $layer $found
        if {$dry_run} continue
        set width [dict get $pin_width $layer]
        switch $edge {
            north { set location [list $found [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            south { set location [list $found [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            west { set location [list [expr {$pin_depth / 2}] $found]; set size [list $pin_depth $width] }
            east { set location [list [expr {$die_width - $pin_depth / 2}] $found]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
    return $last_any
}

set corner_gap 6.0

# north edge from its west end: outer_y, then ingress and egress, two met2 pins to each met4 pin as the tracks allow
set north [concat {*}[link_pairs $block outer_y]]
foreach base {ingress_valid ingress_ready ingress_data egress_valid egress_data egress_credit} {
    lappend north {*}[port_bits $block $base]
}
set north [alternate_layers $north {met2 met2 met4}]
set north_end [place_edge north $north $corner_gap 1]

# west edge from its north end: outer_x, then configuration, resets, ingress clock and scan
set west [pair_layers [link_pairs $block outer_x] {met3}]
set control {}
foreach base {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata net_rst_n ingress_rst_n ingress_clk scan_mode scan_en scan_in scan_out} {
    lappend control {*}[port_bits $block $base]
}
lappend west {*}[alternate_layers $control {met3}]
set west_end [place_edge west $west [expr {$die_height - $corner_gap}] -1]

# east edge: inner_x, centred
set east [pair_layers [link_pairs $block inner_x] {met3}]
set east_span [expr {[lindex [dict get $tracks met3] end] - [place_edge east $east [lindex [dict get $tracks met3] end] -1 1]}]
set east_start [expr {($die_height + $east_span) / 2}]
set east_end [place_edge east $east $east_start -1]

# south edge: inner_y, centred, and net_clk at the south-east corner
set south [pair_layers [link_pairs $block inner_y] {met2 met4}]
set south_span [expr {[place_edge south $south 0 1 1] - [lindex [dict get $tracks met2] 0]}]
set south_start [expr {($die_width - $south_span) / 2}]
set south_end [place_edge south $south $south_start 1]
place_edge south [list [list [lindex [port_bits $block net_clk] 0] met4]] [expr {$die_width - 3 * $corner_gap}] 1

puts [format "pins: north %.1f to %.1f um, west %.1f down to %.1f um, east %.1f down to %.1f um, south %.1f to %.1f um" \
    $corner_gap $north_end [expr {$die_height - $corner_gap}] $west_end $east_start $east_end $south_start $south_end]

# every port must have its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}

# The outputs drive the block's wires, and the block holds every net to a slew of 0.5 ns for its SRAMs. The port
# buffers aim at 0.3 ns on the tile's own load, which leaves room for the block's wire, and the limit is written
# into the flow's constraints for the later stages, where timing-driven placement would otherwise size them down.
set_max_transition 0.3 [all_outputs]
