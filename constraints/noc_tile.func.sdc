set period 9.09

# clocks
create_clock -name net_clk -period $period [get_ports net_clk]
create_clock -name ingress_clk -period $period [get_ports ingress_clk]
set_clock_uncertainty -setup 0.273 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_mode]
# the layout flow leaves scan_en free, so that shift paths get hold repair
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    # functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [expr {0.6 * $period}]
set least 0.2

# network clock: links, egress, configuration and reset
set net [at_mean_arrival net_clk]
set net_inputs [get_ports {*_rx_valid* *_rx_data* *_tx_credit* egress_credit* cfg_valid cfg_write cfg_addr* cfg_wdata* net_rst_n}]
set net_outputs [get_ports {*_rx_credit* *_tx_valid* *_tx_data* egress_valid* egress_data* cfg_rdata*}]
set_input_delay {*}$net -max $outside $net_inputs
set_input_delay {*}$net -min $least $net_inputs
set_output_delay {*}$net -max $outside $net_outputs
set_output_delay {*}$net -min $least $net_outputs

# ingress clock: cluster side of the ingress lanes and its reset
set ingress [at_mean_arrival ingress_clk]
set ingress_inputs [get_ports {ingress_valid* ingress_data* ingress_rst_n}]
set ingress_outputs [get_ports {ingress_ready*}]
set_input_delay {*}$ingress -max $outside $ingress_inputs
set_input_delay {*}$ingress -min $least $ingress_inputs
# ready is decoded from the FIFO pointers without a register, so it gets the
# block's cluster budget of 4.1 ns plus 0.9 ns for the wire to the block pin
set ready_outside 5.0
set_output_delay {*}$ingress -max $ready_outside $ingress_outputs
set_output_delay {*}$ingress -min $least $ingress_outputs

# scan ports, chains 0 to 3 on the network clock and chain 4 on the ingress clock
set net_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set net_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$net -max $outside $net_scan_in
set_input_delay {*}$net -min $least $net_scan_in
set_output_delay {*}$net -max $outside $net_scan_out
set_output_delay {*}$net -min $least $net_scan_out
set_input_delay {*}$ingress -max $outside [get_ports {scan_in[4]}]
set_input_delay {*}$ingress -min $least [get_ports {scan_in[4]}]
set_output_delay {*}$ingress -max $outside [get_ports {scan_out[4]}]
set_output_delay {*}$ingress -min $least [get_ports {scan_out[4]}]
set_input_delay {*}$net -max $outside [get_ports scan_en]
set_input_delay {*}$net -min $least [get_ports scan_en]
set_input_delay {*}$ingress -max $outside -add_delay [get_ports scan_en]
set_input_delay {*}$ingress -min $least -add_delay [get_ports scan_en]

# crossings
# The read pointer in Gray code and the network reset cross into the ingress clock through two-flop synchronizers. One period bounds their skew.
set_max_delay $period -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks ingress_clk]
# no hold check on the same crossings, since the clocks are asynchronous
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks ingress_clk]
# The write pointer in Gray code and the ingress reset cross into the network clock through two-flop synchronizers, and FIFO words are read only after their pointer has. One period bounds their skew.
set_max_delay $period -ignore_clock_latency -from [get_clocks ingress_clk] -to [get_clocks net_clk]
# no hold check on the same crossings, since the clocks are asynchronous
set_false_path -hold -from [get_clocks ingress_clk] -to [get_clocks net_clk]
