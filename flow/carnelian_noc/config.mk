export DESIGN_NAME = carnelian_noc
export DESIGN_NICKNAME = carnelian_noc
export PLATFORM = sky130hd

# netlist and constraints
export SYNTH_NETLIST_FILES = build/carnelian_noc/synth/carnelian_noc.v
export SDC_FILE = constraints/carnelian_noc.func.sdc
export FLOW_SCAN_EN_FREE = 1

# macros: the tile's abstract and run-time copies of the SRAM's views
TILE_ABSTRACT = build/noc_tile/abstract
SRAM_COPY = build/carnelian_noc/sram
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/noc_tile.lef $(SRAM_COPY)/$(SRAM).lef
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/noc_tile_typical.lib $(SRAM_COPY)/$(SRAM).lib

# corners; the SRAM has a typical view only
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TILE_ABSTRACT)/noc_tile_slow.lib $(SRAM_COPY)/$(SRAM).lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TILE_ABSTRACT)/noc_tile_fast.lib $(SRAM_COPY)/$(SRAM).lib
export HOLD_SLACK_MARGIN = 0.05
# Wires are estimated with values fitted to the sign-off extraction at each corner. The platform's values read the
# cuts 9 to 65 times low and the slow corner's wires too fast, and with them slews were repaired with 40% to spare
# and setup to 0.3 ns. With the fitted values 15% and 0.1 ns passed the sign-off's electrical and timing checks
# and flat timing with 3,300 fewer buffers (run record Wire RC against the sign-off extraction).
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 0.1

# floorplan
export PRE_FLOORPLAN_TCL = flow/carnelian_noc/size.tcl
export FOOTPRINT_TCL = flow/carnelian_noc/footprint.tcl
export POST_FLOORPLAN_TCL = flow/carnelian_noc/scan_swap.tcl
export TAPCELL_TCL = flow/carnelian_noc/tapcell.tcl
export PDN_TCL = flow/carnelian_noc/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# placement
export PLACE_DENSITY = 0.40
# port buffers drive up to 0.7 mm of wire between an SRAM's end and a tile, so they start at buf_4, and repair
# may change any cell's footprint
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export MATCH_CELL_FOOTPRINT = 0
export POST_GLOBAL_PLACE_TCL = flow/carnelian_noc/global_place_done.tcl
export PRE_RESIZE_TCL = flow/carnelian_noc/read_registers.tcl
export PRE_DETAIL_PLACE_TCL = flow/carnelian_noc/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/carnelian_noc/place_repair.tcl

# clock tree
export PRE_CTS_TCL = flow/carnelian_noc/padding.tcl
# The tree is built alone and timing is repaired once the port budgets have been read again against it, because
# they count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder takes the tiles' insertion delay from their models, so the block's own registers and the SRAM
# clock pins come out balanced to the tiles' registers. A slew aim of 0.175 ns at the slow corner keeps the routed
# tree under 150 ps at the typical one, as in the tile.
export CTS_ARGS = -max_skew 0.3 -sink_clustering_size 24 -max_slew 0.175
export CARNELIAN_SDC = $(SDC_FILE)
export POST_CTS_TCL = flow/carnelian_noc/tree.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/carnelian_noc/route_layers.tcl
# The global router ends with overflow in the bands and edge strips beside the SRAMs, so its route is accepted and
# detailed routing is judged instead. The tile likewise routed clean from an overflow of 59,712 tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = flow/carnelian_noc/antennas.tcl

# final report at both corners, and the macros' layouts for the GDS
export POST_FINAL_REPORT_TCL = flow/carnelian_noc/final_report.tcl
export ADDITIONAL_GDS = build/noc_tile/final/noc_tile.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
