set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/noc_tile/abstract/noc_tile.lef
read_lef build/carnelian_noc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def build/carnelian_noc/final/carnelian_noc.def
save_image -resolution 1.0 build/carnelian_noc/final.png
save_image -resolution 6.0 build/carnelian_noc/final_small.png
