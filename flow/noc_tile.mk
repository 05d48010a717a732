-include tools/tools.mk

NOC_TILE_BUILD := build/noc_tile
NOC_TILE_RTL := rtl/noc_pkg.sv rtl/noc_tile.sv $(sort $(wildcard rtl/tile_*.sv)) \
    rtl/async_fifo.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv
NOC_TILE_NETLIST := $(NOC_TILE_BUILD)/synth/noc_tile.v
NOC_TILE_RESULTS := $(NOC_TILE_BUILD)/results/sky130hd/noc_tile/base
NOC_TILE_STAMPS := $(NOC_TILE_BUILD)/stamps

# the flow takes the netlist from synthesis as it stands
NOC_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=flow/noc_tile/config.mk WORK_HOME=$(NOC_TILE_BUILD) NUM_CORES=4 \
    -o $(NOC_TILE_RESULTS)/1_2_yosys.v -o $(NOC_TILE_RESULTS)/1_2_yosys.sdc

# the router's stages share the machine
NOC_TILE_ROUTER_FLOW = $(NOC_TILE_FLOW) NUM_CORES=8
NOC_TILE_LOGS := $(NOC_TILE_BUILD)/logs/sky130hd/noc_tile/base
NOC_TILE_REPORTS := $(NOC_TILE_BUILD)/reports/sky130hd/noc_tile/base
NOC_TILE_FINAL := $(NOC_TILE_BUILD)/final

# synthesis
.PHONY: noc_tile-synth
noc_tile-synth: $(NOC_TILE_NETLIST)

$(NOC_TILE_NETLIST): $(NOC_TILE_RTL) constraints/noc_tile.func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(NOC_TILE_BUILD)
	$(SYNTH) noc_tile $(NOC_TILE_BUILD)/synth $(NOC_TILE_RTL) > $(NOC_TILE_BUILD)/synth.log 2>&1 || (tail -20 $(NOC_TILE_BUILD)/synth.log; exit 1)
	cp $(NOC_TILE_BUILD)/synth/counts.txt $(NOC_TILE_BUILD)/synth_counts.txt

# a stage is redone when the content of its inputs changed: $(1) stamp, $(2) inputs, $(3) stage result to drop
define noc_tile_stamp
$(NOC_TILE_STAMPS)/$(1): $(2)
	mkdir -p $$(@D) $(NOC_TILE_RESULTS)
	cat $$^ | cmp -s - $$@ || { rm -f $(NOC_TILE_RESULTS)/$(3); cat $$^ > $$@; }
	touch $$@
endef

$(eval $(call noc_tile_stamp,synth,$(NOC_TILE_NETLIST) constraints/noc_tile.func.sdc,1_synth.odb))
$(eval $(call noc_tile_stamp,floorplan,flow/noc_tile/config.mk flow/noc_tile/size.tcl flow/noc_tile/pins.tcl flow/noc_tile/straps.tcl flow/noc_tile/scan_swap.tcl,2_1_floorplan.odb))
$(eval $(call noc_tile_stamp,pdn,flow/noc_tile/pdn.tcl flow/noc_tile/straps.tcl,2_4_floorplan_pdn.odb))
$(eval $(call noc_tile_stamp,place,flow/noc_tile/global_place_done.tcl flow/noc_tile/scan_stitch.tcl flow/port_buffers.tcl flow/noc_tile/padding.tcl,3_3_place_gp.odb))
$(eval $(call noc_tile_stamp,cts,flow/noc_tile/tree.tcl flow/noc_tile/padding.tcl constraints/noc_tile.func.sdc,4_1_cts.odb))
$(eval $(call noc_tile_stamp,grt,flow/noc_tile/route_layers.tcl flow/noc_tile/antennas.tcl,5_1_grt.odb))
$(eval $(call noc_tile_stamp,final,flow/noc_tile/final_report.tcl flow/noc_tile/clock_report.tcl,6_1_fill.odb))

$(NOC_TILE_RESULTS)/1_2_yosys.v: $(NOC_TILE_STAMPS)/synth
	cp $(NOC_TILE_NETLIST) $(NOC_TILE_RESULTS)/1_2_yosys.v
	cp constraints/noc_tile.func.sdc $(NOC_TILE_RESULTS)/1_2_yosys.sdc

NOC_TILE_INPUTS := $(NOC_TILE_RESULTS)/1_2_yosys.v $(addprefix $(NOC_TILE_STAMPS)/,floorplan pdn place)

# layout stages
.PHONY: noc_tile-floorplan noc_tile-place
noc_tile-floorplan: $(NOC_TILE_INPUTS)
	$(NOC_TILE_FLOW) floorplan

noc_tile-place: $(NOC_TILE_INPUTS)
	$(NOC_TILE_FLOW) place
	$(OPENROAD_EXE) -no_init -exit flow/noc_tile/placed_report.tcl > $(NOC_TILE_BUILD)/placed_report.log 2>&1 || (tail -20 $(NOC_TILE_BUILD)/placed_report.log; exit 1)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/noc_tile/placed_image.tcl > $(NOC_TILE_BUILD)/placed_image.log 2>&1 || (tail -20 $(NOC_TILE_BUILD)/placed_image.log; exit 1)

# clock tree, routing and the final views
.PHONY: noc_tile-cts noc_tile-route noc_tile-final noc_tile-gds
noc_tile-cts: noc_tile-place $(NOC_TILE_STAMPS)/cts
	$(NOC_TILE_ROUTER_FLOW) cts
	$(OPENROAD_EXE) -no_init -exit flow/noc_tile/tree_report.tcl > $(NOC_TILE_BUILD)/tree_report.log 2>&1 || (tail -20 $(NOC_TILE_BUILD)/tree_report.log; exit 1)

noc_tile-route: noc_tile-cts $(NOC_TILE_STAMPS)/grt
	$(NOC_TILE_ROUTER_FLOW) route

noc_tile-final: noc_tile-route $(NOC_TILE_STAMPS)/final
	$(NOC_TILE_ROUTER_FLOW) $(NOC_TILE_LOGS)/6_report.log $(NOC_TILE_RESULTS)/6_final.v
	mkdir -p $(NOC_TILE_FINAL)
	cp $(NOC_TILE_RESULTS)/6_final.def $(NOC_TILE_FINAL)/noc_tile.def
	cp $(NOC_TILE_RESULTS)/6_final.v $(NOC_TILE_FINAL)/noc_tile.v
	cp $(NOC_TILE_REPORTS)/final_summary.txt $(NOC_TILE_REPORTS)/clock_tree.txt $(NOC_TILE_FINAL)/
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/noc_tile/final_image.tcl > $(NOC_TILE_BUILD)/final_image.log 2>&1 || (tail -20 $(NOC_TILE_BUILD)/final_image.log; exit 1)
	cp $(NOC_TILE_BUILD)/final_small.png runs/noc_tile_final.png

# pin shapes are drawn on datatype 20 too, so that wires from the block reach them
noc_tile-gds: noc_tile-final
	$(NOC_TILE_ROUTER_FLOW) gds
	mkdir -p $(NOC_TILE_FINAL)
	$(PYTHON_EXE) flow/noc_tile/pin_shapes.py $(NOC_TILE_RESULTS)/6_final.gds $(NOC_TILE_FINAL)/noc_tile.gds > $(NOC_TILE_BUILD)/pin_shapes.log 2>&1 || (tail -20 $(NOC_TILE_BUILD)/pin_shapes.log; exit 1)
	tail -1 $(NOC_TILE_BUILD)/pin_shapes.log

-include tools/equivalence.mk
