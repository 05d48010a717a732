# sizes from the masters
set ::tile_master noc_tile
set ::sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no master $name"
    }
    return $master
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc up_to {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

set tile [master_of $::tile_master]
set sram [master_of $::sram_master]
set ::tile_width [microns [$tile getWidth]]
set ::tile_height [microns [$tile getHeight]]
set ::sram_width [microns [$sram getWidth]]
set ::sram_height [microns [$sram getHeight]]

# gaps around every SRAM
# The bands between the SRAMs and the quad are wider than the write buses need, because they set the pin openings:
# an opening runs from a corner SRAM past the band to the middle SRAM, and holds a tile's outer link and a cluster
# port (478 pins) with room for the link wires that leave the tile beside the middle SRAM and turn in the band.
# At 55 and 60 um the openings could not hold their pins, and pins stood in front of the SRAMs.
set ::edge_gap 20.0
set ::quad_gap_x 110.0
set ::quad_gap_y 110.0

# The quad's corner and the channels go up to the met4 pitch in x and the met3 pitch in y, so that the pins
# of every copy, mirrored or not, land on the block's tracks.
set met4_pitch 0.92
set met3_pitch 0.68
set ::channel_x [up_to 20.0 $met4_pitch]
set ::channel_y [up_to 20.0 $met3_pitch]
set ::quad_x [up_to [expr {$::edge_gap + $::sram_width + $::quad_gap_x}] $met4_pitch]
set ::quad_y [up_to [expr {$::edge_gap + $::sram_height + $::quad_gap_y}] $met3_pitch]
set ::die_width [expr {2 * $::quad_x + 2 * $::tile_width + $::channel_x}]
set ::die_height [expr {2 * $::quad_y + 2 * $::tile_height + $::channel_y}]
set ::centre_x [expr {$::die_width / 2}]
set ::centre_y [expr {$::die_height / 2}]

# The core is flush with the SRAMs at the west and east edges, which would leave rows under 14 um without taps
# beside them. At the north and south edges it reaches two rows short of the die, so that the read registers
# of the SRAMs whose dout1 faces the edge can stand right at those pins (their limit is 27.6 fF).
set row_height 2.72
set ::core [list $::edge_gap [expr {2 * $row_height}] [expr {$::die_width - $::edge_gap}] [expr {$::die_height - 2 * $row_height}]]

# tiles: lower left and orientation
set upper_y [expr {$::quad_y + $::tile_height + $::channel_y}]
set right_x [expr {$::quad_x + $::tile_width + $::channel_x}]
set ::tile_places [dict create \
    u_tile_nw [list $::quad_x $upper_y R0] \
    u_tile_ne [list $right_x $upper_y MY] \
    u_tile_se [list $right_x $::quad_y R180] \
    u_tile_sw [list $::quad_x $::quad_y MX]]

# SRAM top edges lie 0.8 um above a multiple of 6.9 um (15 met2 tracks), a grid that routed in the past
# and move away from the die edge they face, so that they keep 20 um from it
set ::sram_grid 6.9
set ::sram_grid_offset 0.8
proc on_sram_grid {top way} {
    set steps [tcl::mathfunc::$way [expr {($top - $::sram_grid_offset) / $::sram_grid}]]
    expr {$steps * $::sram_grid + $::sram_grid_offset}
}

# SRAM of each stream buffer: buffer 2p is its tile's corner SRAM, buffer 2p+1 the middle SRAM of its cluster edge.
# Corner SRAMs turn their write side (din0, addr0, csb0, clk0) toward the tile. Middle SRAMs turn their read side
# (dout1, addr1, csb1) toward the owner's opening and take the write bus around the far end.
#   buffer  tile  place      orientation
set ::sram_table {
    0       nw    corner_nw  MY
    1       nw    north      MY
    2       ne    corner_ne  R0
    3       ne    east       R0
    4       se    corner_se  MX
    5       se    south      MX
    6       sw    corner_sw  R180
    7       sw    west       R180
}
set west_x $::edge_gap
set east_x [expr {$::die_width - $::edge_gap - $::sram_width}]
set middle_x [expr {$::centre_x - $::sram_width / 2}]
set south_y $::edge_gap
set north_y [expr {$::die_height - $::edge_gap - $::sram_height}]
set middle_y [expr {$::centre_y - $::sram_height / 2}]
set nominal [dict create \
    corner_nw [list $west_x $north_y] north [list $middle_x $north_y] corner_ne [list $east_x $north_y] \
    east [list $east_x $middle_y] corner_se [list $east_x $south_y] south [list $middle_x $south_y] \
    corner_sw [list $west_x $south_y] west [list $west_x $middle_y]]
set ::sram_places {}
foreach {buffer owner place orientation} $::sram_table {
    lassign [dict get $nominal $place] x y
    set way [dict get {corner_nw floor north floor corner_ne floor corner_se ceil south ceil corner_sw ceil east round west round} $place]
    set top [on_sram_grid [expr {$y + $::sram_height}] $way]
    dict set ::sram_places $buffer [list $x [expr {$top - $::sram_height}] $orientation $place $owner [expr {$top - $y - $::sram_height}]]
}

# supply straps: met4 follows the north-west tile's own columns, so the pins above and beside it stay clear
set ::strap_width 1.6
set columns {}
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met4"} {
                lappend columns [list [microns [$box xMin]] [$mterm getSigType]]
            }
        }
    }
}
set columns [lsort -real -index 0 $columns]
set first [lindex $columns 0]
set second [lsearch -inline -exact -index 1 [lrange $columns 1 end] [expr {[lindex $first 1] eq "POWER" ? "GROUND" : "POWER"}]]
set third [lsearch -inline -exact -index 1 [lrange $columns 1 end] [lindex $first 1]]
set ::strap_pitch [expr {[lindex $third 0] - [lindex $first 0]}]
set ::strap_spacing [expr {[lindex $second 0] - [lindex $first 0] - $::strap_width}]
set ::strap_first_net [expr {[lindex $first 1] eq "POWER" ? "VDD" : "VSS"}]
set offset [expr {$::quad_x + [lindex $first 0] - $::edge_gap}]
set ::strap_offset [expr {$offset - floor($offset / $::strap_pitch) * $::strap_pitch}]

# met5 straps, a pair every 60 um, leave most of met5 to signals over the macros
set ::top_strap_width 1.6
set ::top_strap_pitch 60.0
set ::top_strap_spacing [expr {$::top_strap_pitch / 2 - $::top_strap_width}]
set ::top_strap_offset 10.0

# met4 strap columns across the core, pins keep 1 um clear of them
proc strap_columns {} {
    set keepout 1.0
    set columns {}
    set left [expr {$::edge_gap + $::strap_offset}]
    while {$left < $::die_width} {
        foreach start [list $left [expr {$left + $::strap_width + $::strap_spacing}]] {
            lappend columns [list [expr {$start - $keepout}] [expr {$start + $::strap_width + $keepout}]]
        }
        set left [expr {$left + $::strap_pitch}]
    }
    return $columns
}
