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

# simulation: a four-state run of a file list
SIMULATOR = poppy
SIMULATE = $(SIMULATOR) sim --seed 1 --timescale 1ns/1ps
SIMULATE_TOP = --top
SIMULATE_NETLIST_OPTIONS = -nospecify
