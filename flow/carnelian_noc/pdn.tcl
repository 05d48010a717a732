source [file dirname [info script]]/outline.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails, met4 straps and met5 straps. The met5 straps are the supply pins and run out to the west and east
# edges, where the chip's met5 straps meet them on the same pitch.
define_pdn_grid -name block_grid -voltage_domains CORE -pins met5 -starts_with [expr {$::strap_first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid block_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block_grid -layer met4 -width $::strap_width -pitch $::strap_pitch \
    -offset $::strap_offset -spacing $::strap_spacing
add_pdn_stripe -grid block_grid -layer met5 -width $::top_strap_width -pitch $::top_strap_pitch \
    -offset $::top_strap_offset -spacing $::top_strap_spacing -extend_to_boundary
add_pdn_connect -grid block_grid -layers {met1 met4}
add_pdn_connect -grid block_grid -layers {met4 met5}

# tiles and SRAMs: their met4 supply pins join the met5 straps that cross them
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells [list $::tile_master $::sram_master] \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
