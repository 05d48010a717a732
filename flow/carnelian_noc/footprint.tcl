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
# North and south pins use met2 and met4, east and west pins met3, each at least 1.5 tracks from the next pin of
# its layer; pins on met2 and met4 keep clear of the met4 strap columns. A pin without room in its opening takes
# the nearest free track on its edge.
set ::pin_depth 1.0
set ::edge_layers {north {met2 met4} south {met2 met4} east {met3} west {met3}}
set ::tracks {}
set ::layer_width {}
foreach name {met2 met3 met4} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    dict set ::tracks $name [lsort -integer -unique $positions]
    dict set ::layer_width $name [microns [$layer getWidth]]
}
set ::columns [strap_columns]

# a track's index on its layer, and whether it is free
set ::taken {}
proc track_free {edge layer index coordinate} {
    global taken columns
    foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        if {[dict exists $taken $edge,$layer,$neighbour]} {
            return 0
        }
    }
    if {$layer ne "met3"} {
        set position [microns $coordinate]
        foreach column $columns {
            if {$position > [lindex $column 0] && $position < [lindex $column 1]} {
                return 0
            }
        }
    }
    return 1
}

proc put_pin {bterm edge layer coordinate} {
    global taken tracks pin_depth layer_width
    set index [lsearch -exact -integer [dict get $tracks $layer] $coordinate]
    dict set taken $edge,$layer,$index 1
    set position [microns $coordinate]
    set width [dict get $layer_width $layer]
    switch $edge {
        north { set location [list $position [expr {$::die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
        west { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
        east { set location [list [expr {$::die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size $size
}

# nearest free track on the edge's layers, inside the range if one is free there, else anywhere on the edge
proc nearest_free {edge target low high} {
    global tracks edge_layers
    set edge_low [to_dbu [expr {$::edge_gap + 2.0}]]
    set edge_high [to_dbu [expr {($edge in {north south} ? $::die_width : $::die_height) - $::edge_gap - 2.0}]]
    foreach range [list [list $low $high] [list $edge_low $edge_high]] {
        lassign $range from to
        set best ""
        foreach layer [dict get $edge_layers $edge] {
            set positions [dict get $tracks $layer]
            set index 0
            foreach coordinate $positions {
                if {$coordinate >= $from && $coordinate <= $to && [track_free $edge $layer $index $coordinate]} {
                    set distance [expr {abs($coordinate - $target)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $layer $coordinate]
                    }
                }
                incr index
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    error "footprint: no free track on the $edge edge"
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
            set index [lsearch -exact -integer [dict get $::tracks $layer] $coordinate]
            if {$index >= 0 && $coordinate >= $low && $coordinate <= $high && [track_free $edge $layer $index $coordinate]} {
                put_pin $bterm $edge $layer $coordinate
                incr straight
            } else {
                lappend displaced [list $bterm $edge $coordinate $low $high]
            }
        }
    }
}
foreach pin $displaced {
    lassign $pin bterm edge coordinate low high
    lassign [nearest_free $edge $coordinate $low $high] layer found
    put_pin $bterm $edge $layer $found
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
        lassign [nearest_free $edge $target $low $high] layer found
        put_pin $bterm $edge $layer $found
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
