set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_def build/noc_tile/final/noc_tile.def
save_image -resolution 0.5 build/noc_tile/final.png
save_image -resolution 2.0 build/noc_tile/final_small.png
