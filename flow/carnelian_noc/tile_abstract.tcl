set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set results build/noc_tile/results/sky130hd/noc_tile/base
set abstract build/noc_tile/abstract
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $cells/[dict get $libraries $corner]
read_db $results/$source.odb

# scan_en stays free, so that the block sees the shift paths through the tile
set ::env(FLOW_SCAN_EN_FREE) 1
read_sdc $abstract/noc_tile.abstract.sdc
source $platform/setRC.tcl
# the slow and fast views take the kit's maximum- and minimum-RC extraction, the typical one the flow's own
set spef $results/$source.spef
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    set spef $::env(ABSTRACT_SPEF)
    if {![file exists $spef]} {
        error "no parasitics $spef for the $corner view"
    }
}
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {![string match 3_* $source]} {
    set_propagated_clock [all_clocks]
}

# the model carries the tile's own clock insertion, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name noc_tile_$corner -cell_name noc_tile $abstract/noc_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract/noc_tile.raw.lef
}
