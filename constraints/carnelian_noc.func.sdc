set net_period 9.09
set cluster_period 9.09
set cfg_period 20.0
set positions {nw ne se sw}

# clocks
create_clock -name net_clk -period $net_period [get_ports net_clk]
foreach position $positions {
    create_clock -name cluster_${position}_clk -period $cluster_period [get_ports cluster_${position}_clk]
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# setup uncertainty is 3% of each period, rounded up to the picosecond
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] $clock
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# functional mode keeps every reset synchronizer in its path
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
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# the SRAM has a typical view only, so it takes twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# slew limit
# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no cell meets. Those pins are held instead
# to 0.5 ns, the limit of its other inputs, which a limit on the design is the only way to set, so it binds every net.
set_max_transition 0.5 [current_design]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set least 0.0

# agent links and scan chains 0 to 3 on the network clock
set net [at_mean_arrival net_clk]
set net_outside 3.6
set agent_inputs [get_ports {agent_*_rx_valid* agent_*_rx_data* agent_*_tx_credit*}]
set agent_outputs [get_ports {agent_*_rx_credit* agent_*_tx_valid* agent_*_tx_data*}]
set net_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set net_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$net -max $net_outside [concat $agent_inputs $net_scan_in [get_ports scan_en]]
set_input_delay {*}$net -min $least [concat $agent_inputs $net_scan_in [get_ports scan_en]]
set_output_delay {*}$net -max $net_outside [concat $agent_outputs $net_scan_out]
set_output_delay {*}$net -min $least [concat $agent_outputs $net_scan_out]

# cluster ports on their own clocks, scan chains 4 to 7 likewise
set cluster_outside 4.1
set chain 4
foreach position $positions {
    set cluster [at_mean_arrival cluster_${position}_clk]
    set inputs [get_ports "cluster_${position}_in_valid* cluster_${position}_in_data* cluster_${position}_out_ready*"]
    set outputs [get_ports "cluster_${position}_in_ready* cluster_${position}_out_valid* cluster_${position}_out_data*"]
    set_input_delay {*}$cluster -max $cluster_outside $inputs
    set_input_delay {*}$cluster -min $least $inputs
    set_output_delay {*}$cluster -max $cluster_outside $outputs
    set_output_delay {*}$cluster -min $least $outputs
    set_input_delay {*}$cluster -max $net_outside [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$cluster -min $least [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$cluster -max $net_outside [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$cluster -min $least [get_ports "scan_out\[$chain\]"]
    incr chain
}

# configuration port and scan chain 8
set cfg [at_mean_arrival cfg_clk]
set cfg_outside 10.0
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max $cfg_outside $cfg_inputs
set_input_delay {*}$cfg -min $least $cfg_inputs
set_output_delay {*}$cfg -max $cfg_outside $cfg_outputs
set_output_delay {*}$cfg -min $least $cfg_outputs
set_input_delay {*}$cfg -max $net_outside [get_ports {scan_in[8]}]
set_input_delay {*}$cfg -min $least [get_ports {scan_in[8]}]
set_output_delay {*}$cfg -max $net_outside [get_ports {scan_out[8]}]
set_output_delay {*}$cfg -min $least [get_ports {scan_out[8]}]

# reset pins
set crossing $net_period
set_input_delay {*}$net -max $net_outside [get_ports net_rst_n]
set_input_delay {*}$net -min $least [get_ports net_rst_n]
foreach position $positions {
    set_input_delay {*}[at_mean_arrival cluster_${position}_clk] -max $net_outside [get_ports cluster_${position}_rst_n]
    set_input_delay {*}[at_mean_arrival cluster_${position}_clk] -min $least [get_ports cluster_${position}_rst_n]
}
set_input_delay {*}$cfg -max $net_outside [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min $least [get_ports cfg_rst_n]
# Every reset pin feeds only the first stage of a two-flop synchronizer in its own domain, so it may change at
# any time. One network period bounds its wire, and each pin keeps a delay of 3.6 ns on its own clock, below
# that bound, for its hold check.
set_max_delay $crossing -ignore_clock_latency -from [get_ports {net_rst_n cluster_*_rst_n cfg_rst_n}]

# crossings
foreach position $positions {
    # The egress FIFO's write pointer in Gray code and the network reset reach the cluster clock through two-flop
    # synchronizers, and its words are read only after their pointer has. One period bounds their skew.
    set_max_delay $crossing -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks cluster_${position}_clk]
    # no hold check on the same crossings, since the clocks are asynchronous
    set_false_path -hold -from [get_clocks net_clk] -to [get_clocks cluster_${position}_clk]
    # The egress FIFO's read pointer in Gray code and the cluster reset reach the network clock through two-flop
    # synchronizers. One period bounds their skew.
    set_max_delay $crossing -ignore_clock_latency -from [get_clocks cluster_${position}_clk] -to [get_clocks net_clk]
    # no hold check on the same crossings, since the clocks are asynchronous
    set_false_path -hold -from [get_clocks cluster_${position}_clk] -to [get_clocks net_clk]
}
# The request toggle and the network reset reach the network clock through two-flop synchronizers, and the
# request's address, write flag and data are held until the toggle has passed. One period bounds their skew.
set_max_delay $crossing -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks net_clk]
# no hold check on the same crossings, since the clocks are asynchronous
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks net_clk]
# The acknowledge toggle and the network reset reach the configuration clock through two-flop synchronizers, and
# the response is held until the toggle has passed. One period bounds their skew.
set_max_delay $crossing -ignore_clock_latency -from [get_clocks net_clk] -to [get_clocks cfg_clk]
# no hold check on the same crossings, since the clocks are asynchronous
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks cfg_clk]
