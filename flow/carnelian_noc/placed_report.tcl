# slow corner views
set results build/carnelian_noc/results/sky130hd/carnelian_noc/base
set reports build/carnelian_noc
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/noc_tile/abstract/noc_tile.lef
read_lef build/carnelian_noc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
define_corners slow fast
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow build/noc_tile/abstract/noc_tile_slow.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast build/noc_tile/abstract/noc_tile_fast.lib
foreach corner {slow fast} {
    read_liberty -corner $corner build/carnelian_noc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
}
read_db $results/3_place.odb
write_def $reports/placed.def

# functional mode as sign-off reads it, scan_en held low
read_sdc constraints/carnelian_noc.func.sdc
source flow/wire_rc.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/placed_setup.txt
check_setup -verbose > $reports/placed_check_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/placed_electrical.txt

# paths named in the floorplan: egress lane 1 of the north-west tile to the north middle SRAM and back, and the
# agent links nearest to and farthest from their pins
sta::redirect_file_begin $reports/placed_paths.txt
foreach {label options} {
    "egress lane 1, tile to stream buffer" {-through {u_tile_nw/egress_data[32]}}
    "egress lane 1, write bus into the SRAM" {-to {g_buffer?1?.u_buffer.u_sram.u_macro/din0[*]}}
    "egress lane 1, SRAM read" {-from {g_buffer?1?.u_buffer.u_sram.u_macro/clk1}}
    "egress lane 1, read pointer into the SRAM" {-to {g_buffer?1?.u_buffer.u_sram.u_macro/addr1[*] g_buffer?1?.u_buffer.u_sram.u_macro/csb1}}
    "agent input, north-west north link" {-from {agent_nw_n_rx_*}}
    "agent output, north-west north link" {-to {agent_nw_n_tx_* agent_nw_n_rx_credit*}}
    "agent input, south-east east link" {-from {agent_se_e_rx_*}}
    "agent output, south-east east link" {-to {agent_se_e_tx_* agent_se_e_rx_credit*}}
    "cluster output, north-west" {-to {cluster_nw_out_*}}
} {
    set arguments {}
    foreach {option names} $options {
        set objects [get_pins -quiet $names]
        if {![llength $objects]} {
            set objects [get_ports $names]
        }
        lappend arguments $option $objects
    }
    puts "== $label"
    report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {slew cap fanout}
}
sta::redirect_file_end

set setup [worst_slack -max]
set tns [total_negative_slack -max]

# utilization of the core area left by the macros and their halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set area 0.0
set count 0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set area [expr {$area + $size}]
    incr count
    if {[string match sky130_fd_sc_hd__sdfxtp_* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        incr plain_flops
    }
}

# the scan enable's buffer tree: its buffers and inverters, its depth and the most loads on one of its nets
set nets [list [$block findNet scan_en]]
set tree_cells 0
set tree_depth 0
set most_loads 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
                incr tree_cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set most_loads [expr {max($most_loads, $loads)}]
    }
    set nets $next
    incr tree_depth
}

set summary [open $reports/placed_summary.txt w]
foreach line [list \
    [format "setup_slack_slow_ns %.3f" $setup] \
    [format "setup_tns_slow_ns %.3f" $tns] \
    "cells $count" \
    "scan_flops $scan_flops" \
    "plain_flops $plain_flops" \
    "scan_en_tree_cells $tree_cells" \
    "scan_en_tree_depth $tree_depth" \
    "scan_en_most_loads_on_a_net $most_loads" \
    [format "cell_area_um2 %.0f" $area] \
    [format "core_area_um2 %.0f" $core_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "utilization_free_core %.3f" [expr {$area / ($core_area - $macro_area)}]]] {
    puts $line
    puts $summary $line
}
close $summary
