# spare groups highlighted over the cells, without wires
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(SPARES_LEFS) {
    read_lef $lef
}
read_def $::env(SPARES_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
select -type Inst -name "spare_*" -highlight 0
save_image -resolution $::env(SPARES_RESOLUTION) $::env(SPARES_PNG)
