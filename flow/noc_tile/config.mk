export DESIGN_NAME = noc_tile
export DESIGN_NICKNAME = noc_tile
export PLATFORM = sky130hd

# netlist and constraints
export SYNTH_NETLIST_FILES = build/noc_tile/synth/noc_tile.v
export SDC_FILE = constraints/noc_tile.func.sdc
export FLOW_SCAN_EN_FREE = 1

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export HOLD_SLACK_MARGIN = 0.05
# Flat timing's maximum-RC extraction reads 8 to 14% more capacitance on met1 and met2 than the sign-off's, and
# 0.15 to 0.24 ns less slack on the configuration and crossbar paths, so timing is repaired to a margin of 0.2 ns
# at the slow corner. Wire values fitted to the sign-off did not close that gap (run record Wire RC against
# the sign-off extraction).
export SETUP_SLACK_MARGIN = 0.2

# floorplan
export PRE_FLOORPLAN_TCL = flow/noc_tile/size.tcl
export FOOTPRINT_TCL = flow/noc_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/noc_tile/scan_swap.tcl
export PDN_TCL = flow/noc_tile/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = flow/noc_tile/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = flow/noc_tile/padding.tcl

# clock tree
export PRE_CTS_TCL = flow/noc_tile/padding.tcl
# The tree is built alone and timing is repaired once the port budgets have been
# read again against it, because they count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# Inverters alone and clusters of 24 keep the insertion near the tile's 1.5 ns, which the
# gated branches set. A slew aim of 0.175 ns at the slow corner keeps the routed tree
# under 150 ps at the typical one, where 0.22 ns gave 170 ps.
export CTS_ARGS = -max_skew 0.2 -sink_clustering_size 24 -max_slew 0.175 \
    -buf_list {sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 \
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
export NOC_TILE_SDC = $(SDC_FILE)
export POST_CTS_TCL = flow/noc_tile/tree.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/noc_tile/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/noc_tile/antennas.tcl

# final report at both corners
export POST_FINAL_REPORT_TCL = flow/noc_tile/final_report.tcl
