include = "signoff/carnelian_noc.limits.toml"
design = "design.json"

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
model = ["tb/sram_model.sv"]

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
