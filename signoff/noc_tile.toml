include = "signoff/noc_tile.limits.toml"
design = "designs/noc_tile.json"

[files]
synth = "build/noc_tile/synth/noc_tile.v"
def = "build/noc_tile/final/noc_tile.def"
gds = "build/noc_tile/final/noc_tile.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/noc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_tile.shift.sdc"]
