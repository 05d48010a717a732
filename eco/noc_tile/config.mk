include flow/noc_tile/config.mk

# Release 1.1 lays the tile out anew with its spare groups, from release 1.0's netlist and settings with the
# changes below (run record Tile spares by ECO).

# The sign-off's extraction read 17 pins at up to 1.61 ns against the 1.5 ns limit and one output 8% over its
# capacitance limit where the flow had repaired to the limit itself, so slews and loads are repaired with 10% to
# spare.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# spare groups after global placement
export POST_GLOBAL_PLACE_TCL = eco/noc_tile/global_place_done.tcl

# With the spares in, a slew aim of 0.175 ns left a leaf of lane 0's gated branch at 154 to 156 ps at the typical
# corner, so the aim is 0.16 ns, at a cost of about 0.2 ns of setup.
export CTS_ARGS = -max_skew 0.2 -sink_clustering_size 24 -max_slew 0.16 \
    -buf_list {sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 \
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
export POST_CTS_TCL = eco/noc_tile/tree.tcl
