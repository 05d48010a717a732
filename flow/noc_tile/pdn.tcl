source [file dirname [info script]]/straps.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails and met4 straps, which are the supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing
add_pdn_connect -grid core_grid -layers {met1 met4}
