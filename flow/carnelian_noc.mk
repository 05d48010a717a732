include tools/tools.mk

CARNELIAN_BUILD := build/carnelian_noc
CARNELIAN_RESULTS := $(CARNELIAN_BUILD)/results/sky130hd/carnelian_noc/base
CARNELIAN_NETLIST := $(CARNELIAN_BUILD)/synth/carnelian_noc.v
CARNELIAN_RTL := rtl/noc_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/async_fifo.sv \
    rtl/noc_tile.sv $(sort $(wildcard rtl/tile_*.sv)) \
    rtl/sram_512x32.sv rtl/stream_buffer.sv rtl/cfg_port.sv rtl/cfg_decoder.sv rtl/carnelian_noc.sv
CARNELIAN_FLOW_FILES := flow/carnelian_noc/config.mk flow/port_buffers.tcl flow/wire_rc.tcl $(filter-out %report.tcl %image.tcl,$(wildcard flow/carnelian_noc/*.tcl))

# the tile's abstract, from its routed database and extracted parasitics
ABSTRACT_SOURCE ?= 6_final
TILE_RESULTS := build/noc_tile/results/sky130hd/noc_tile/base
TILE_GDS := build/noc_tile/final/noc_tile.gds
TILE_ABSTRACT := build/noc_tile/abstract
TILE_CORNERS := slow typical fast
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_COPY := $(CARNELIAN_BUILD)/sram

.PHONY: noc_tile-abstract
noc_tile-abstract: $(TILE_ABSTRACT)/noc_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/noc_tile_$(corner).lib)

$(TILE_ABSTRACT)/noc_tile.abstract.sdc: constraints/noc_tile.func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# The tile's GDS is the last thing its flow writes. A database newer than it belongs to a tile run that has not
# finished, so the views wait for that run.
$(TILE_ABSTRACT)/source.stamp: $(TILE_GDS)
	test $(TILE_GDS) -nt $(TILE_RESULTS)/$(ABSTRACT_SOURCE).odb
	test $(TILE_GDS) -nt $(TILE_RESULTS)/$(ABSTRACT_SOURCE).spef
	mkdir -p $(@D)
	sha1sum $(TILE_RESULTS)/$(ABSTRACT_SOURCE).odb $(TILE_RESULTS)/$(ABSTRACT_SOURCE).spef $(TILE_GDS) > $@

# one corner in each session, or every view takes the slow corner's clock-to-output
TILE_ABSTRACT_SPEF_slow := $(BUILD)/flat/spef/noc_tile_slow.spef
TILE_ABSTRACT_SPEF_fast := $(BUILD)/flat/spef/noc_tile_fast.spef
$(TILE_ABSTRACT)/noc_tile_%.lib: $(TILE_ABSTRACT)/source.stamp $(TILE_ABSTRACT)/noc_tile.abstract.sdc flow/carnelian_noc/tile_abstract.tcl \
    $(TILE_ABSTRACT_SPEF_slow) $(TILE_ABSTRACT_SPEF_fast)
	ABSTRACT_CORNER=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_SPEF=$(TILE_ABSTRACT_SPEF_$*) $(OPENROAD_EXE) -no_init -exit flow/carnelian_noc/tile_abstract.tcl > $(TILE_ABSTRACT)/abstract_$*.log 2>&1 || (tail -20 $(TILE_ABSTRACT)/abstract_$*.log; exit 1)

# obstructions with the pins cut out, and antenna values on the inputs, from the raw abstract that the slow
# corner's session writes beside its Liberty
$(TILE_ABSTRACT)/noc_tile.lef: $(TILE_ABSTRACT)/noc_tile_slow.lib flow/carnelian_noc/tile_lef.py
	$(PYTHON_EXE) flow/carnelian_noc/tile_lef.py $(TILE_ABSTRACT)/noc_tile.raw.lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $@ > $(TILE_ABSTRACT)/tile_lef.log 2>&1 || (tail -20 $(TILE_ABSTRACT)/tile_lef.log; exit 1)
	tail -1 $(TILE_ABSTRACT)/tile_lef.log

# run-time copies of the SRAM's views: antenna gate area on its inputs, no 0.04 ns slew limit on its pins
$(SRAM_COPY)/$(SRAM_NAME).lef: $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(SRAM_COPY)/$(SRAM_NAME).lib: $(SRAM_VIEWS)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis, the tile a black box
.PHONY: carnelian_noc-synth
carnelian_noc-synth: $(CARNELIAN_NETLIST)

$(CARNELIAN_NETLIST): $(CARNELIAN_RTL) constraints/carnelian_noc.func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(CARNELIAN_BUILD)
	$(SYNTH) carnelian_noc $(CARNELIAN_BUILD)/synth $(CARNELIAN_RTL) > $(CARNELIAN_BUILD)/synth.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/synth.log; exit 1)
	cp $(CARNELIAN_BUILD)/synth/counts.txt $(CARNELIAN_BUILD)/synth_counts.txt

# the flow takes the netlist from synthesis as it stands
CARNELIAN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/carnelian_noc/config.mk WORK_HOME=$(CARNELIAN_BUILD) NUM_CORES=4 \
    -o $(CARNELIAN_RESULTS)/1_2_yosys.v -o $(CARNELIAN_RESULTS)/1_2_yosys.sdc

CARNELIAN_VIEWS := $(TILE_ABSTRACT)/noc_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/noc_tile_$(corner).lib) \
    $(SRAM_COPY)/$(SRAM_NAME).lef $(SRAM_COPY)/$(SRAM_NAME).lib

# a change of netlist, constraints, views or settings redoes the layout from the floorplan
$(CARNELIAN_RESULTS)/1_2_yosys.v: $(CARNELIAN_NETLIST) constraints/carnelian_noc.func.sdc $(CARNELIAN_VIEWS) $(CARNELIAN_FLOW_FILES)
	mkdir -p $(CARNELIAN_RESULTS)
	rm -f $(CARNELIAN_RESULTS)/1_synth.odb $(CARNELIAN_RESULTS)/2_*.odb $(CARNELIAN_RESULTS)/3_*.odb
	cp $(CARNELIAN_NETLIST) $@
	cp constraints/carnelian_noc.func.sdc $(CARNELIAN_RESULTS)/1_2_yosys.sdc

.PHONY: carnelian_noc-floorplan carnelian_noc-place
carnelian_noc-floorplan: $(CARNELIAN_RESULTS)/1_2_yosys.v
	$(CARNELIAN_FLOW) floorplan

carnelian_noc-place: $(CARNELIAN_RESULTS)/1_2_yosys.v
	$(CARNELIAN_FLOW) place
	$(OPENROAD_EXE) -no_init -exit flow/carnelian_noc/placed_report.tcl > $(CARNELIAN_BUILD)/placed_report.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/placed_report.log; exit 1)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/carnelian_noc/placed_image.tcl > $(CARNELIAN_BUILD)/placed_image.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/placed_image.log; exit 1)

# clock tree, routing and the final views
CARNELIAN_ROUTER_FLOW = $(CARNELIAN_FLOW) NUM_CORES=8
CARNELIAN_LOGS := $(CARNELIAN_BUILD)/logs/sky130hd/carnelian_noc/base
CARNELIAN_REPORTS := $(CARNELIAN_BUILD)/reports/sky130hd/carnelian_noc/base
CARNELIAN_FINAL := $(CARNELIAN_BUILD)/final

.PHONY: carnelian_noc-cts carnelian_noc-route carnelian_noc-final carnelian_noc-gds
carnelian_noc-cts: carnelian_noc-place
	$(CARNELIAN_ROUTER_FLOW) cts

carnelian_noc-route: carnelian_noc-cts
	$(CARNELIAN_ROUTER_FLOW) route

carnelian_noc-final: carnelian_noc-route
	$(CARNELIAN_ROUTER_FLOW) $(CARNELIAN_LOGS)/6_report.log $(CARNELIAN_RESULTS)/6_final.v
	mkdir -p $(CARNELIAN_FINAL)
	cp $(CARNELIAN_RESULTS)/6_final.def $(CARNELIAN_FINAL)/carnelian_noc.def
	cp $(CARNELIAN_RESULTS)/6_final.v $(CARNELIAN_FINAL)/carnelian_noc.v
	cp $(CARNELIAN_REPORTS)/final_summary.txt $(CARNELIAN_REPORTS)/clock_tree.txt $(CARNELIAN_FINAL)/
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/carnelian_noc/final_image.tcl > $(CARNELIAN_BUILD)/final_image.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/final_image.log; exit 1)
	cp $(CARNELIAN_BUILD)/final_small.png runs/carnelian_noc_final.png

# the tiles' and SRAMs' layouts are merged, and the block's pin shapes are drawn on datatype 20 too
carnelian_noc-gds: carnelian_noc-final
	$(CARNELIAN_ROUTER_FLOW) gds
	$(PYTHON_EXE) flow/noc_tile/pin_shapes.py $(CARNELIAN_RESULTS)/6_final.gds $(CARNELIAN_FINAL)/carnelian_noc.gds > $(CARNELIAN_BUILD)/pin_shapes.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/pin_shapes.log; exit 1)
	tail -1 $(CARNELIAN_BUILD)/pin_shapes.log
