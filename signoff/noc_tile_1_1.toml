# Release 1.1's sign-off, as make signoff ran it at commit e3eba07. This checkout signs off release 1.2, whose
# layouts stand at the paths below, so run this configuration in a checkout of that commit.
include = "signoff/noc_tile.limits.toml"
design = "build/release_1_1/designs/noc_tile.json"

[files]
synth = "build/noc_tile/synth/noc_tile.v"
def = "build/noc_tile/final/noc_tile.def"
gds = "build/noc_tile/final/noc_tile.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["build/release_1_1/tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/noc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_tile.shift.sdc"]

# port budgets of the tile, which the block's floorplan sets
# Outputs get 5.0 ns outside here, which only ingress_ready keeps, because it is decoded from the FIFO
# pointers and gets the block's cluster budget of 4.1 ns and 0.9 ns of wire. The entries below give
# every other output 5.45 ns, since an entry after "*" can only tighten it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 5.45]
output_ns = [0.2, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "*_tx_*"
modes = ["func"]
output_ns = [0.2, 5.45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "*_rx_credit*"
modes = ["func"]
output_ns = [0.2, 5.45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.2, 5.45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.2, 5.45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.2, 5.45]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 30.0]
output_ns = [0.2, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15
against = "mean"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched after placement, so the synthesized netlist and the RTL hold the scan ports unconnected and scan_out tied low; functional mode holds the scan enable and scan mode low"

# crossings between net_clk and ingress_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_ingress[*].u_ingress.u_fifo.rd_gray", "g_ingress[*].u_ingress.u_fifo.wr_gray"]
reason = "read and write pointers in Gray code, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["ingress_reset_n", "net_reset_n"]
modes = ["func"]
reason = "each side's registered reset reaches the other side's FIFO logic only through a two-flop synchronizer, so that the FIFO is reset as a unit"

[[crossing]]
scheme = "qualified"
from = ["g_ingress[*].u_ingress.u_fifo.memory"]
to = ["u_crossbar.input_data"]
reason = "FIFO words, read by the network clock only where the synchronized write pointer shows them written"

# configuration data beyond the result codes
[[allow]]
what = "constant_output"
names = ["cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]"]
reason = "read data is a 10-bit count or result code, and the upper six bits of the 16-bit bus read as 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "write data is a 10-bit preload, and the upper six bits of the 16-bit bus are ignored"

# Release 1.1 lays the tile out anew with its spare groups, because the ECO on the routed release 1.0 tile did
# not route clean (run record Tile spares by ECO). Against release 1.0 it keeps its ports, pin shapes, pin order
# and outline, which the block's ECO reads through the tile's abstract.
[frozen]
start = "build/release_1_0/build/noc_tile/final/noc_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The tile's logic is release 1.0's netlist, so synthesis gives its cell count exactly. Its layout is new, so the
# frozen figures are recorded without a bound.
[[goal]]
figure = "synth_cells"
min = 18184
max = 18184

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
