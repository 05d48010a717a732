source [file dirname [info script]]/outline.tcl

set area [expr {$::die_width * $::die_height / 1e6}]
set aspect [expr {$::die_width / $::die_height}]
set plain_width [expr {2 * ($::edge_gap + $::sram_width + $::quad_gap_x) + 2 * $::tile_width + 20.0}]
set plain_height [expr {2 * ($::edge_gap + $::sram_height + $::quad_gap_y) + 2 * $::tile_height + 20.0}]

set lines [list \
    [format "tile                 %.2f x %.2f um, from its LEF" $::tile_width $::tile_height] \
    [format "SRAM                 %.2f x %.2f um, long side horizontal" $::sram_width $::sram_height] \
    [format "quad corner          x %.2f = %.2f + %.2f + %.2f up to the met4 pitch" $::quad_x $::edge_gap $::sram_width $::quad_gap_x] \
    [format "quad corner          y %.2f = %.2f + %.2f + %.2f up to the met3 pitch" $::quad_y $::edge_gap $::sram_height $::quad_gap_y] \
    [format "channels             %.2f um in x, %.2f um in y, 20 um up to the met4 and met3 pitches" $::channel_x $::channel_y] \
    [format "width                %.2f um = 2 x %.2f + 2 x %.2f + %.2f (%.2f before rounding)" $::die_width $::quad_x $::tile_width $::channel_x $plain_width] \
    [format "height               %.2f um = 2 x %.2f + 2 x %.2f + %.2f (%.2f before rounding)" $::die_height $::quad_y $::tile_height $::channel_y $plain_height] \
    [format "area                 %.4f mm2" $area] \
    [format "aspect               %.4f (width over height)" $aspect] \
    "core                 $::core"]
foreach {buffer place} $::sram_places {
    lassign $place x y orientation where owner shift
    lappend lines [format "SRAM of buffer %d     %-9s %-4s of %s at %.2f %.2f, top %.2f moved %+.2f um onto the grid" \
        $buffer $where $orientation $owner $x $y [expr {$y + $::sram_height}] $shift]
}
dict for {name place} $::tile_places {
    lappend lines [format "%-20s %-4s at %.2f %.2f" $name [lindex $place 2] [lindex $place 0] [lindex $place 1]]
}
lappend lines [format "met4 straps          %s first, pitch %.2f, spacing %.2f, offset %.2f from the core" \
    $::strap_first_net $::strap_pitch $::strap_spacing $::strap_offset]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach line $lines {
    puts "outline: $line"
    puts $report $line
}
close $report

# the outline is a floorplan decision above 6.8 mm2
# A block too wide for its height takes wider north and south bands (quad_gap_y in outline.tcl) before the stop
# is moved.
if {$area > 6.8} {
    error [format "outline: %.4f mm2 is above 6.8 mm2" $area]
}
if {$aspect < 0.9 || $aspect > 1.1} {
    error [format "outline: aspect %.4f is outside 0.9 to 1.1" $aspect]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::die_width $::die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" {*}$::core]
