# Carnelian-NOC top level: limits from the specification

kind = "block"
kit = "sky130hd"
cells = 50000

[timing]
max_delay_ns = 9.09

# network clock, 110 MHz
[[timing.clock]]
name = "net_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.273]

# cluster clocks, up to 110 MHz
[[timing.clock]]
name = "cluster_*_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.273]

# configuration clock, 50 MHz
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# agent links and every other functional port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# cluster ports
[[timing.port]]
name = "cluster_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# configuration port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 1.8

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[goal]]
figure = "bench_lane_rate_permille"
min = 1000

# outline fixed at RTL freeze: 2,648.68 x 2,414.00 um
[[goal]]
figure = "die_area_um2"
max = 6393914
