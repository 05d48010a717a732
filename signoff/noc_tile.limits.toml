# Carnelian-NOC router tile: limits from the specification

kind = "block"
kit = "sky130hd"
cells = 42000

[timing]
max_delay_ns = 9.09

# network clock, 110 MHz
[[timing.clock]]
name = "net_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.273]

# cluster clock of the ingress lanes, up to 110 MHz
[[timing.clock]]
name = "ingress_clk"
modes = ["func"]
period_ns = 9.09
uncertainty_ns = [0.05, 0.273]

# scan shift, every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[limits]
ir_drop_pct = 1.2

# tile outline fixed at RTL freeze: 500.94 x 650.08 um, 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 325652
