source [file dirname [info script]]/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# tiles
dict for {name place} $::tile_places {
    lassign $place x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "footprint: no tile $name"
    }
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# SRAMs, each found as the macro inside its stream buffer
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set inst
}]
foreach {buffer place} $::sram_places {
    lassign $place x y orientation
    set found [lmap inst $srams {
        if {![string match "g_buffer\\\[$buffer\\\].*" [plain_name $inst]]} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "footprint: [llength $found] SRAMs for stream buffer $buffer"
    }
    set inst [lindex $found 0]
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts "footprint: buffer $buffer [plain_name $inst] $orientation at $x $y"
}

# cells keep 2 um from every macro
set halo 2.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
}

# soft blockages
# The placer would fill the inner channels, which carry the inner links and the clock trunk to the centre, and
# the bands under the middle SRAMs, which carry the write buses and the tiles' ingress and egress wires.
proc soft_blockage {block x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setSoft
}
set quad_right [expr {$::quad_x + 2 * $::tile_width + $::channel_x}]
set quad_top [expr {$::quad_y + 2 * $::tile_height + $::channel_y}]
soft_blockage $block [expr {$::quad_x + $::tile_width}] $::quad_y [expr {$::quad_x + $::tile_width + $::channel_x}] $quad_top
soft_blockage $block $::quad_x [expr {$::quad_y + $::tile_height}] $quad_right [expr {$::quad_y + $::tile_height + $::channel_y}]
foreach {buffer place} $::sram_places {
    lassign $place x y orientation where
    set x1 [expr {$x + $::sram_width}]
    set y1 [expr {$y + $::sram_height}]
    switch $where {
        north { soft_blockage $block $x $quad_top $x1 $y }
        south { soft_blockage $block $x $y1 $x1 $::quad_y }
        east { soft_blockage $block $quad_right $y $x $y1 }
        west { soft_blockage $block $x1 $y $::quad_x $y1 }
    }
}

# pins
# Link pins stand in line with the tile's pins, so that a link runs straight from the block edge to the tile.
# North and south pins use met2 and met4, east and west pins met3, each at least pin_spacing tracks from the next
# pin of its layer; met4 pins keep clear of the met4 strap columns. Pins stand on a grid of pin_step tracks, so
# that a pin between two tracks is allowed where pin_step is 0.5. A pin without room in line takes the nearest
# free place in an opening of its edge, never in front of an SRAM.
set ::pin_spacing 1.5
set ::pin_step 0.5
set ::pin_depth 1.0
set ::edge_layers {north {met2 met4} south {met2 met4} east {met3} west {met3}}
set ::first_track {}
set ::step_dbu {}
set ::layer_width {}
foreach name {met2 met3 met4} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [lsort -integer -unique [$grid getGridX]]
    } else {
        set positions [lsort -integer -unique [$grid getGridY]]
    }
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    dict set ::first_track $name [lindex $positions 0]
    dict set ::step_dbu $name [expr {round($pitch * $::pin_step)}]
    dict set ::layer_width $name [microns [$layer getWidth]]
}
# a pin keeps this many grid steps from the next one of its layer
set ::reach [expr {round(ceil($::pin_spacing / $::pin_step - 1e-9))}]
set ::columns [strap_columns]

# a place's index on its layer's pin grid, or -1 where the coordinate is off the grid
proc grid_index {layer coordinate} {
    set offset [expr {$coordinate - [dict get $::first_track $layer]}]
    set step [dict get $::step_dbu $layer]
    if {$offset < 0 || $offset % $step != 0} {
        return -1
    }
    expr {$offset / $step}
}
proc grid_coordinate {layer index} {
    expr {[dict get $::first_track $layer] + $index * [dict get $::step_dbu $layer]}
}

set ::taken {}
proc place_free {edge layer index} {
    for {set i [expr {$index - $::reach + 1}]} {$i < $index + $::reach} {incr i} {
        if {[dict exists $::taken $edge,$layer,$i]} {
            return 0
        }
    }
    if {$layer eq "met4"} {
        return [expr {![under_strap $index]}]
    }
    return 1
}

# whether a met4 place lies in a strap column, remembered for each index
set ::under_strap {}
proc under_strap {index} {
    if {![dict exists $::under_strap $index]} {
        set position [microns [grid_coordinate met4 $index]]
        set found 0
        foreach column $::columns {
            if {$position > [lindex $column 0] && $position < [lindex $column 1]} {
                set found 1
                break
            }
        }
        dict set ::under_strap $index $found
    }
    dict get $::under_strap $index
}

proc put_pin {bterm edge layer index} {
    global pin_depth layer_width
    dict set ::taken $edge,$layer,$index 1
    set position [microns [grid_coordinate $layer $index]]
    set width [dict get $layer_width $layer]
    switch $edge {
        north { set location [list $position [expr {$::die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
        west { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
        east { set location [list [expr {$::die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size
}

# nearest free place on the edge's layers within its openings (ranges in dbu)
proc nearest_free {edge target ranges} {
    set best ""
    foreach layer [dict get $::edge_layers $edge] {
        foreach range $ranges {
            lassign $range from to
            set step [dict get $::step_dbu $layer]
            set first [expr {max(0, int(ceil(double($from - [dict get $::first_track $layer]) / $step)))}]
            set last [expr {int(floor(double($to - [dict get $::first_track $layer]) / $step))}]
            for {set index $first} {$index <= $last} {incr index} {
                if {![place_free $edge $layer $index]} continue
                set distance [expr {abs([grid_coordinate $layer $index] - $target)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $layer $index]
                }
            }
        }
    }
    if {$best eq ""} {
        error "footprint: no free place in the openings of the $edge edge"
    }
    return [lrange $best 1 2]
}

# openings between the SRAMs, in dbu along each edge, keyed by edge and tile
set sram_box {}
foreach {buffer place} $::sram_places {
    lassign $place x y orientation where
    dict set sram_box $where [list $x $y [expr {$x + $::sram_width}] [expr {$y + $::sram_height}]]
}
set ::clear 1.0
proc opening {from to} {
    list [to_dbu [expr {$from + $::clear}]] [to_dbu [expr {$to - $::clear}]]
}
set openings [dict create \
    north,nw [opening [lindex [dict get $sram_box corner_nw] 2] [lindex [dict get $sram_box north] 0]] \
    north,ne [opening [lindex [dict get $sram_box north] 2] [lindex [dict get $sram_box corner_ne] 0]] \
    south,sw [opening [lindex [dict get $sram_box corner_sw] 2] [lindex [dict get $sram_box south] 0]] \
    south,se [opening [lindex [dict get $sram_box south] 2] [lindex [dict get $sram_box corner_se] 0]] \
    west,nw [opening [lindex [dict get $sram_box west] 3] [lindex [dict get $sram_box corner_nw] 1]] \
    west,sw [opening [lindex [dict get $sram_box corner_sw] 3] [lindex [dict get $sram_box west] 1]] \
    east,ne [opening [lindex [dict get $sram_box east] 3] [lindex [dict get $sram_box corner_ne] 1]] \
    east,se [opening [lindex [dict get $sram_box corner_se] 3] [lindex [dict get $sram_box east] 1]]]

set ::openings $openings
proc edge_openings {edge} {
    set ranges {}
    dict for {key range} $::openings {
        if {[string match $edge,* $key]} {
            lappend ranges $range
        }
    }
    return $ranges
}

# pin fields
# The placer keeps cells 20 um from the north and south edges in the openings, as the core's margin does at the
# east and west edges. Cells under the pin rows there left the met2 wires from the pins no room, and
# detailed routing stopped at over 11,000 violations, most of them in these fields.
set field 20.0
foreach {edge position} {north nw north ne south se south sw} {
    lassign [dict get $openings $edge,$position] low high
    if {$edge eq "north"} {
        set blockage [odb::dbBlockage_create $block $low [to_dbu [expr {$::die_height - $field}]] $high [to_dbu $::die_height]]
    } else {
        set blockage [odb::dbBlockage_create $block $low 0 $high [to_dbu $field]]
    }
    $blockage setSoft
}

# outer links of each tile: the block port on each tile pin's net, the pin's layer and its place along the edge
set link_edges {
    nw {outer_y north outer_x west}
    ne {outer_y north outer_x east}
    se {outer_y south outer_x east}
    sw {outer_y south outer_x west}
}
set straight 0
set turned 0
set displaced {}
foreach {position links} $link_edges {
    set tile [$block findInst u_tile_$position]
    foreach {link edge} $links {
        lassign [dict get $openings $edge,$position] low high
        set wanted {}
        foreach iterm [$tile getITerms] {
            set mterm [$iterm getMTerm]
            if {![string match ${link}_* [$mterm getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
                error "footprint: [$mterm getName] of u_tile_$position reaches no single port"
            }
            set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
            set box [$iterm getBBox]
            if {$edge in {north south}} {
                set coordinate [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set coordinate [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend wanted [list [lindex [$net getBTerms] 0] $layer $coordinate]
        }
        foreach pin $wanted {
            lassign $pin bterm layer coordinate
            set index [grid_index $layer $coordinate]
            if {$index >= 0 && $coordinate >= $low && $coordinate <= $high && [place_free $edge $layer $index]} {
                put_pin $bterm $edge $layer $index
                incr straight
            } else {
                lappend displaced [list $bterm $edge $coordinate]
            }
        }
    }
}
foreach pin $displaced {
    lassign $pin bterm edge coordinate
    lassign [nearest_free $edge $coordinate [edge_openings $edge]] layer index
    put_pin $bterm $edge $layer $index
    incr turned
}

# the other ports in the openings: each cluster port beside its tile's link, the configuration, clocks,
# resets and scan beside the south-west link, starting with net_clk at the south-west corner
proc ports_matching {block patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && ![llength [$bterm getBPins]]} {
                regexp {\[(\d+)\]$} $name -> index
                if {![info exists index]} {
                    set index 0
                }
                lappend bits [list $index $bterm]
                unset index
            }
        }
        lappend found {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    }
    return $found
}
set groups [list \
    north nw [list cluster_nw_*] \
    east ne [list cluster_ne_*] \
    south se [list cluster_se_*] \
    west sw [list cluster_sw_*] \
    south sw [list net_clk net_rst_n cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* \
        scan_en scan_mode scan_in* scan_out*]]
foreach {edge position patterns} $groups {
    lassign [dict get $openings $edge,$position] low high
    if {$edge in {north south}} {
        set target [expr {$position in {nw sw} ? $low : $high}]
    } else {
        set target [expr {$position in {nw ne} ? $high : $low}]
    }
    foreach bterm [ports_matching $block $patterns] {
        lassign [nearest_free $edge $target [edge_openings $edge]] layer index
        put_pin $bterm $edge $layer $index
    }
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "footprint: [llength $unplaced] ports without a place, such as [lrange $unplaced 0 4]"
}

set report [open $::env(REPORTS_DIR)/pins.txt w]
foreach line [list \
    "link pins in line with their tile pins   $straight" \
    "link pins moved to a free track          $turned" \
    "ports                                    [llength [$block getBTerms]]"] {
    puts "footprint: $line"
    puts $report $line
}
close $report
