# Metal-only trial: revision 1.2 set on the release 1.1 block by moving tie connections alone. Only the frozen
# and equivalence checks are run on it (make revision-trial); the trial is not released.
include = "signoff/carnelian_noc.limits.toml"
design = "build/release_1_1/design.json"

[files]
synth = "build/revision_trial/synth/carnelian_noc.v"
def = "build/revision_trial/carnelian_noc.def"
gds = "build/carnelian_noc/final/carnelian_noc.gds"

[[macro]]
name = "noc_tile"
lef = "build/noc_tile/abstract/noc_tile.lef"
gds = "build/noc_tile/final/noc_tile.gds"
lib = { slow = "build/noc_tile/abstract/noc_tile_slow.lib", typical = "build/noc_tile/abstract/noc_tile_typical.lib", fast = "build/noc_tile/abstract/noc_tile_fast.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/carnelian_noc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/carnelian_noc.func.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "the chains are stitched after placement, so the synthesized netlist leaves chain 8 open and scan_out[8] tied low; functional mode holds the scan enable and scan mode low"

# the same cells in the same places, fill too: only wires may differ from release 1.1
[frozen]
start = "build/carnelian_noc/final/carnelian_noc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
