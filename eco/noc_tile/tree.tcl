# Spare flip-flops join the nearest net_clk leaf once the tree is built, so that they do not shape it.
source eco/spares.tcl
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_sdfxtp_1 [$inst getName]]} {
        lappend spare_flops $inst
    }
}
spare_clocks $spare_flops clkbuf_leaf_*_net_clk 30.0

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(NOC_TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# The repair may place the cells again, which pulls port buffers away from their pins (58 of them up to
# 400 um once the spares were in), so they go back before legalisation.
source flow/port_buffers.tcl

source flow/noc_tile/padding.tcl
detailed_placement
check_placement -verbose
