# tool commands of the flow

# synthesis
export SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# place and route, run by the flow as its OpenROAD
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# equivalence
EQUIVALENCE = eqcheck
EQUIVALENCE_REFERENCE = gatesyn ref

# simulation
SIMULATOR = poppy
