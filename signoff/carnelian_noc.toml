include = "signoff/carnelian_noc.limits.toml"
design = "design.json"

[files]
synth = "build/carnelian_noc/synth/carnelian_noc.v"
def = "build/carnelian_noc/final/carnelian_noc.def"
gds = "build/carnelian_noc/final/carnelian_noc.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/carnelian_noc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carnelian_noc.shift.sdc"]
