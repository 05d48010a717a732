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

# floorplan
export PRE_FLOORPLAN_TCL = flow/noc_tile/size.tcl
export FOOTPRINT_TCL = flow/noc_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/noc_tile/scan_swap.tcl
export PDN_TCL = flow/noc_tile/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = flow/noc_tile/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/noc_tile/padding.tcl
