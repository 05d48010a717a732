# core from the synthesized cell area at 58% utilization, taps counted
# A narrower tile starves met2: at width over height 0.70 the global router asked 146% of met2's tracks.
set utilization 0.58
set aspect 0.77
set site_width 0.46
set row_height 2.72
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

# taps stand every 14 um in alternate rows, one 0.46 um site for each 28 um of row
set tap_share [expr {$site_width / 28.0}]

# each flip-flop counts at its scan twin's area, since the swap follows the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} [$master getName] -> drive]} {
        set master [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}

set core_area [expr {$cell_area / ($utilization - $tap_share)}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set lines [list \
    [format "cells                %d" $cell_count] \
    [format "cell area            %.0f um2, flip-flops as scan flip-flops" $cell_area] \
    [format "tap share            %.4f of the core" $tap_share] \
    [format "core area            %.0f um2 = cell area / (%.2f - tap share)" $core_area $utilization] \
    [format "core                 %.2f x %.2f um (width over height %.3f)" $core_width $core_height [expr {$core_width / $core_height}]] \
    [format "margin               %.2f um at the sides, %.2f um at top and bottom" $margin_x $margin_y] \
    [format "die                  %.2f x %.2f um, %.4f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]] \
    "DIE_AREA             $::env(DIE_AREA)" \
    "CORE_AREA            $::env(CORE_AREA)"]
set report [open $::env(REPORTS_DIR)/tile_size.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
