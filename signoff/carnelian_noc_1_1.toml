# Release 1.1's sign-off, as make signoff ran it at commit e3eba07. This checkout signs off release 1.2, whose
# layouts stand at the paths below, so run this configuration in a checkout of that commit.
include = "signoff/carnelian_noc.limits.toml"
design = "build/release_1_1/design.json"

[files]
synth = "build/carnelian_noc/synth/carnelian_noc.v"
def = "build/carnelian_noc/final/carnelian_noc.def"
gds = "build/carnelian_noc/final/carnelian_noc.gds"

# the router tile, hardened at its own level
[[macro]]
name = "noc_tile"
lef = "build/noc_tile/abstract/noc_tile.lef"
gds = "build/noc_tile/final/noc_tile.gds"
lib = { slow = "build/noc_tile/abstract/noc_tile_slow.lib", typical = "build/noc_tile/abstract/noc_tile_typical.lib", fast = "build/noc_tile/abstract/noc_tile_fast.lib" }

# the layout was made with a copy of the SRAM's LEF that gives its inputs an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/carnelian_noc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/release_1_1/tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/carnelian_noc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carnelian_noc.shift.sdc"]

[[timing.macro_pin]]
name = ["*u_sram.u_macro/addr0*", "*u_sram.u_macro/addr1*", "*u_sram.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits its address and mask inputs to a slew of 0.04 ns, which no cell of the kit meets, so they are held to the 0.5 ns that the constraints set on the design, the limit of the SRAM's other inputs"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched after placement, so the synthesized netlist and the RTL leave chain 8 open and scan_out[8] tied low; functional mode holds the scan enable and scan mode low"

# resets
[[crossing]]
scheme = "reset"
from = ["net_rst_n", "cluster_*_rst_n", "cfg_rst_n", "block_net_rst_n", "block_cluster_rst_n", "u_cfg_reset_sync.u_sync.q"]
modes = ["func"]
reason = "every reset pin and every registered reset that leaves its clock reaches the other clock only through a two-flop synchronizer, so that each FIFO and the configuration handshake leave reset as a unit"

# egress FIFOs and the configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["g_buffer[*].u_fifo.wr_gray", "g_buffer[*].u_fifo.rd_gray", "u_cfg_port.request_toggle", "u_cfg_decoder.acknowledge_toggle"]
reason = "FIFO pointers in Gray code and the request and acknowledge toggles, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["g_buffer[*].u_fifo.memory"]
reason = "FIFO words, read by the cluster clock only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write", "u_cfg_port.request_address", "u_cfg_port.request_data", "u_cfg_decoder.response_data"]
reason = "the request and its response are held from before their toggle changes until the other side's toggle answers it"

[[crossing]]
scheme = "static"
from = ["u_tile_nw.cfg_rdata[10]", "u_tile_nw.cfg_rdata[11]", "u_tile_nw.cfg_rdata[12]", "u_tile_nw.cfg_rdata[13]", "u_tile_nw.cfg_rdata[14]", "u_tile_nw.cfg_rdata[15]", "u_tile_ne.cfg_rdata[10]", "u_tile_ne.cfg_rdata[11]", "u_tile_ne.cfg_rdata[12]", "u_tile_ne.cfg_rdata[13]", "u_tile_ne.cfg_rdata[14]", "u_tile_ne.cfg_rdata[15]", "u_tile_se.cfg_rdata[10]", "u_tile_se.cfg_rdata[11]", "u_tile_se.cfg_rdata[12]", "u_tile_se.cfg_rdata[13]", "u_tile_se.cfg_rdata[14]", "u_tile_se.cfg_rdata[15]", "u_tile_sw.cfg_rdata[10]", "u_tile_sw.cfg_rdata[11]", "u_tile_sw.cfg_rdata[12]", "u_tile_sw.cfg_rdata[13]", "u_tile_sw.cfg_rdata[14]", "u_tile_sw.cfg_rdata[15]"]
to = ["u_cfg_decoder.response_data"]
reason = "each tile drives the upper six bits of its read data low, since its data is a 10-bit count or result code, so they never change"

# configuration write data beyond the registers' width
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every register takes its write data from the lower 16 bits of the 32-bit bus, so the upper half is never read"

# The chip's met5 straps can join the block's only at the west and east edges, so the grid is fed at both ends
# of each full-width met5 strap. The points are written by scripts/power_sources.py from the block's DEF.
[power]
sources.VDD = [["met5", 0.80, 45.44], ["met5", 2647.88, 45.44], ["met5", 0.80, 105.44], ["met5", 2647.88, 105.44], ["met5", 0.80, 165.44], ["met5", 2647.88, 165.44], ["met5", 0.80, 225.44], ["met5", 2647.88, 225.44], ["met5", 0.80, 285.44], ["met5", 2647.88, 285.44], ["met5", 0.80, 345.44], ["met5", 2647.88, 345.44], ["met5", 0.80, 405.44], ["met5", 2647.88, 405.44], ["met5", 0.80, 465.44], ["met5", 2647.88, 465.44], ["met5", 0.80, 525.44], ["met5", 2647.88, 525.44], ["met5", 0.80, 585.44], ["met5", 2647.88, 585.44], ["met5", 0.80, 645.44], ["met5", 2647.88, 645.44], ["met5", 0.80, 705.44], ["met5", 2647.88, 705.44], ["met5", 0.80, 765.44], ["met5", 2647.88, 765.44], ["met5", 0.80, 825.44], ["met5", 2647.88, 825.44], ["met5", 0.80, 885.44], ["met5", 2647.88, 885.44], ["met5", 0.80, 945.44], ["met5", 2647.88, 945.44], ["met5", 0.80, 1005.44], ["met5", 2647.88, 1005.44], ["met5", 0.80, 1065.44], ["met5", 2647.88, 1065.44], ["met5", 0.80, 1125.44], ["met5", 2647.88, 1125.44], ["met5", 0.80, 1185.44], ["met5", 2647.88, 1185.44], ["met5", 0.80, 1245.44], ["met5", 2647.88, 1245.44], ["met5", 0.80, 1305.44], ["met5", 2647.88, 1305.44], ["met5", 0.80, 1365.44], ["met5", 2647.88, 1365.44], ["met5", 0.80, 1425.44], ["met5", 2647.88, 1425.44], ["met5", 0.80, 1485.44], ["met5", 2647.88, 1485.44], ["met5", 0.80, 1545.44], ["met5", 2647.88, 1545.44], ["met5", 0.80, 1605.44], ["met5", 2647.88, 1605.44], ["met5", 0.80, 1665.44], ["met5", 2647.88, 1665.44], ["met5", 0.80, 1725.44], ["met5", 2647.88, 1725.44], ["met5", 0.80, 1785.44], ["met5", 2647.88, 1785.44], ["met5", 0.80, 1845.44], ["met5", 2647.88, 1845.44], ["met5", 0.80, 1905.44], ["met5", 2647.88, 1905.44], ["met5", 0.80, 1965.44], ["met5", 2647.88, 1965.44], ["met5", 0.80, 2025.44], ["met5", 2647.88, 2025.44], ["met5", 0.80, 2085.44], ["met5", 2647.88, 2085.44], ["met5", 0.80, 2145.44], ["met5", 2647.88, 2145.44], ["met5", 0.80, 2205.44], ["met5", 2647.88, 2205.44], ["met5", 0.80, 2265.44], ["met5", 2647.88, 2265.44], ["met5", 0.80, 2325.44], ["met5", 2647.88, 2325.44], ["met5", 0.80, 2385.44], ["met5", 2647.88, 2385.44]]
sources.VSS = [["met5", 0.80, 15.44], ["met5", 2647.88, 15.44], ["met5", 0.80, 75.44], ["met5", 2647.88, 75.44], ["met5", 0.80, 135.44], ["met5", 2647.88, 135.44], ["met5", 0.80, 195.44], ["met5", 2647.88, 195.44], ["met5", 0.80, 255.44], ["met5", 2647.88, 255.44], ["met5", 0.80, 315.44], ["met5", 2647.88, 315.44], ["met5", 0.80, 375.44], ["met5", 2647.88, 375.44], ["met5", 0.80, 435.44], ["met5", 2647.88, 435.44], ["met5", 0.80, 495.44], ["met5", 2647.88, 495.44], ["met5", 0.80, 555.44], ["met5", 2647.88, 555.44], ["met5", 0.80, 615.44], ["met5", 2647.88, 615.44], ["met5", 0.80, 675.44], ["met5", 2647.88, 675.44], ["met5", 0.80, 735.44], ["met5", 2647.88, 735.44], ["met5", 0.80, 795.44], ["met5", 2647.88, 795.44], ["met5", 0.80, 855.44], ["met5", 2647.88, 855.44], ["met5", 0.80, 915.44], ["met5", 2647.88, 915.44], ["met5", 0.80, 975.44], ["met5", 2647.88, 975.44], ["met5", 0.80, 1035.44], ["met5", 2647.88, 1035.44], ["met5", 0.80, 1095.44], ["met5", 2647.88, 1095.44], ["met5", 0.80, 1155.44], ["met5", 2647.88, 1155.44], ["met5", 0.80, 1215.44], ["met5", 2647.88, 1215.44], ["met5", 0.80, 1275.44], ["met5", 2647.88, 1275.44], ["met5", 0.80, 1335.44], ["met5", 2647.88, 1335.44], ["met5", 0.80, 1395.44], ["met5", 2647.88, 1395.44], ["met5", 0.80, 1455.44], ["met5", 2647.88, 1455.44], ["met5", 0.80, 1515.44], ["met5", 2647.88, 1515.44], ["met5", 0.80, 1575.44], ["met5", 2647.88, 1575.44], ["met5", 0.80, 1635.44], ["met5", 2647.88, 1635.44], ["met5", 0.80, 1695.44], ["met5", 2647.88, 1695.44], ["met5", 0.80, 1755.44], ["met5", 2647.88, 1755.44], ["met5", 0.80, 1815.44], ["met5", 2647.88, 1815.44], ["met5", 0.80, 1875.44], ["met5", 2647.88, 1875.44], ["met5", 0.80, 1935.44], ["met5", 2647.88, 1935.44], ["met5", 0.80, 1995.44], ["met5", 2647.88, 1995.44], ["met5", 0.80, 2055.44], ["met5", 2647.88, 2055.44], ["met5", 0.80, 2115.44], ["met5", 2647.88, 2115.44], ["met5", 0.80, 2175.44], ["met5", 2647.88, 2175.44], ["met5", 0.80, 2235.44], ["met5", 2647.88, 2235.44], ["met5", 0.80, 2295.44], ["met5", 2647.88, 2295.44], ["met5", 0.80, 2355.44], ["met5", 2647.88, 2355.44]]

# Release 1.1 is an ECO on the routed release 1.0 block: the revision register and spare groups are laid into
# free sites, and every release 1.0 cell, pin and clock tree element keeps its place.
[frozen]
start = "build/release_1_0/build/carnelian_noc/final/carnelian_noc.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_sdfxtp_1"]
reason = "the spare flip-flops are added sinks of the clock tree, each on the nearest net_clk leaf; no buffer of the tree moves or changes"

# the ECO's own targets: no release 1.0 cell removed, resized or moved
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
