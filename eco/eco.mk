# Release 1.1 is an ECO on release 1.0, whose sources are those of this checkout, and release 1.2 is a metal-only
# ECO on release 1.1's block. Release 1.0 is rebuilt from the sources in a folder of its own, and its routed
# databases are the starts of release 1.1. The RTL and testbench of releases 1.1 and 1.2 are patched copies in the
# build folder. Release 1.1's tile is laid out anew with the settings of eco/noc_tile and is release 1.2's tile
# too. Release 1.1's block is the ECO of eco/carnelian_noc/eco_edit.tcl on release 1.0's routed block, made in a
# flow variant of its own, and release 1.2's block is the ECO of eco/carnelian_noc/eco_edit_1_2.tcl on it.

# release 1.0
RELEASE_1_0 := $(BUILD)/release_1_0
RELEASE_1_0_SOURCES := $(RELEASE_1_0)/sources.sha256
RELEASE_1_0_DIGESTS := eco/release_1_0.sha256
RELEASE_1_0_TILE_DEF := $(RELEASE_1_0)/build/noc_tile/final/noc_tile.def
RELEASE_1_0_BLOCK_DEF := $(RELEASE_1_0)/build/carnelian_noc/final/carnelian_noc.def
RELEASE_1_0_BLOCK_BASE := $(RELEASE_1_0)/build/carnelian_noc/results/sky130hd/carnelian_noc/base
# the block's constraints as its flow wrote them, with the port budgets set against the built tree
RELEASE_1_0_BLOCK_SDC := $(RELEASE_1_0_BLOCK_BASE)/6_1_fill.sdc
# the block's extraction as its flow wrote it from the routed database, for the nets at the tile pins
RELEASE_1_0_BLOCK_SPEF := $(RELEASE_1_0_BLOCK_BASE)/6_final.spef
RELEASE_1_0_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_0) THREADS=$(THREADS)

.PHONY: release-1.0 release-1.0-start release-1.0-signoff release-1.0-start-selftest FORCE

# The checkout without eco/ is copied where its content differs, so that unchanged files keep their dates and the
# copy's stages are redone as this checkout's would be. The digest of the copy changes only with its content.
$(RELEASE_1_0_SOURCES): FORCE
	mkdir -p $(RELEASE_1_0)
	rsync -rlc --delete --exclude=/build --exclude=/.git --exclude=/eco --exclude=/.ci \
	    --exclude=/sources.sha256 --exclude=/sources.new --exclude=/layouts.stamp --exclude='/*.log' ./ $(RELEASE_1_0)/
	cd $(RELEASE_1_0) && find . -path ./build -prune -o -path ./doc -prune -o -path ./runs -prune -o -type f \
	    ! -name sources.sha256 ! -name sources.new ! -name layouts.stamp ! -name '*.log' ! -name README.md -print \
	    | LC_ALL=C sort | xargs sha256sum > sources.new
	cmp -s $(RELEASE_1_0)/sources.new $@ || mv $(RELEASE_1_0)/sources.new $@

# both levels to GDS, as release 1.0's own make builds them
$(RELEASE_1_0)/layouts.stamp: $(RELEASE_1_0_SOURCES)
	$(RELEASE_1_0_MAKE) noc_tile-gds > $(RELEASE_1_0)/tile.log 2>&1 || (tail -20 $(RELEASE_1_0)/tile.log; exit 1)
	$(RELEASE_1_0_MAKE) carnelian_noc-gds > $(RELEASE_1_0)/block.log 2>&1 || (tail -20 $(RELEASE_1_0)/block.log; exit 1)
	touch $@

release-1.0: $(RELEASE_1_0)/layouts.stamp

release-1.0-start: release-1.0
	cd $(RELEASE_1_0) && sha256sum --check --strict $(abspath $(RELEASE_1_0_DIGESTS))

# release 1.0's own sign-off and scripts, in its folder
release-1.0-signoff: release-1.0
	$(RELEASE_1_0_MAKE) signoff

# The start check must refuse a copy of the starts in which the block's DEF has one coordinate changed, and one in
# which its extraction has one resistance changed.
RELEASE_1_0_SELFTEST := $(BUILD)/checks/release_1_0_start
RELEASE_1_0_STARTS := $(RELEASE_1_0_TILE_DEF) $(RELEASE_1_0_BLOCK_DEF) $(RELEASE_1_0_BLOCK_SDC) $(RELEASE_1_0_BLOCK_SPEF)

# $(1): case, $(2): the start that it changes, $(3): the variable that holds the change, as a sed script
define release_1_0_start_case
	rm -rf $(RELEASE_1_0_SELFTEST)/$(1)
	for start in $(RELEASE_1_0_STARTS); do \
	    copy=$(RELEASE_1_0_SELFTEST)/$(1)/$${start#$(RELEASE_1_0)/}; mkdir -p $$(dirname $$copy); \
	    if [ $$start = $(2) ]; then sed '$($(3))' $$start > $$copy; else ln -s $$(realpath $$start) $$copy; fi; \
	done
	! cmp -s $(2) $(RELEASE_1_0_SELFTEST)/$(1)/$(2:$(RELEASE_1_0)/%=%)
	if (cd $(RELEASE_1_0_SELFTEST)/$(1) && sha256sum --check --strict $(abspath $(RELEASE_1_0_DIGESTS))) > $(RELEASE_1_0_SELFTEST)/$(1).log 2>&1; then \
	    echo "selftest $(1): FAIL, the start check took it"; exit 1; \
	fi
	grep -q '^$(2:$(RELEASE_1_0)/%=%): FAILED$$' $(RELEASE_1_0_SELFTEST)/$(1).log
	[ $$(grep -c ': OK$$' $(RELEASE_1_0_SELFTEST)/$(1).log) -eq 3 ]
	echo "selftest $(1): the start check refuses it: $$(grep FAILED $(RELEASE_1_0_SELFTEST)/$(1).log)"
endef

# one placement of the block's first decoder register, and the first resistance of the extraction
RELEASE_1_0_CHANGED_DEF := 0,/^    - u_cfg_decoder.*PLACED ( [0-9]*/s//&1/
RELEASE_1_0_CHANGED_SPEF := 0,/^\*RES$$/{n;s/ [0-9.e+-]*$$/ 9999/}

release-1.0-start-selftest: release-1.0-start
	$(call release_1_0_start_case,changed_def,$(RELEASE_1_0_BLOCK_DEF),RELEASE_1_0_CHANGED_DEF)
	$(call release_1_0_start_case,changed_spef,$(RELEASE_1_0_BLOCK_SPEF),RELEASE_1_0_CHANGED_SPEF)

# RTL and testbench of releases 1.1 and 1.2: release 1.0's with the patches of eco/, each in a copy that keeps the
# dates of unchanged files
RELEASE_1_1_SOURCES := $(BUILD)/release_1_1
RELEASE_1_1_PATCHES := eco/rtl.patch eco/tb.patch
RELEASE_1_1_RTL := $(patsubst rtl/%,$(RELEASE_1_1_SOURCES)/rtl/%,$(CARNELIAN_RTL))
RELEASE_1_2_SOURCES := $(BUILD)/release_1_2
RELEASE_1_2_PATCHES := $(RELEASE_1_1_PATCHES) eco/rtl_1_2.patch eco/tb_1_2.patch
RELEASE_1_2_RTL := $(patsubst rtl/%,$(RELEASE_1_2_SOURCES)/rtl/%,$(CARNELIAN_RTL))

.PHONY: eco-sources
RELEASE_SOURCES := $(RELEASE_1_1_SOURCES) $(RELEASE_1_2_SOURCES)
eco-sources: $(foreach release,$(RELEASE_SOURCES),$(release)/design.json $(release)/designs/noc_tile.json \
    $(patsubst rtl/%,$(release)/rtl/%,$(CARNELIAN_RTL)) $(patsubst tb/%,$(release)/tb/%,$(wildcard tb/*.sv)))

$(RELEASE_1_1_SOURCES)/patched.stamp: $(RELEASE_1_1_PATCHES)
$(RELEASE_1_2_SOURCES)/patched.stamp: $(RELEASE_1_2_PATCHES)
$(addsuffix /patched.stamp,$(RELEASE_SOURCES)): %/patched.stamp: $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $*/staging
	mkdir -p $*/staging
	cp -r rtl tb $*/staging/
	for patch in $(if $(filter $(RELEASE_1_2_SOURCES),$*),$(RELEASE_1_2_PATCHES),$(RELEASE_1_1_PATCHES)); do \
	    patch -s --fuzz=0 --no-backup-if-mismatch -d $*/staging -p1 < $$patch; \
	done
	rsync -rc --delete $*/staging/rtl $*/staging/tb $*/
	touch $@

$(RELEASE_1_1_RTL) $(patsubst tb/%,$(RELEASE_1_1_SOURCES)/tb/%,$(wildcard tb/*.sv)): $(RELEASE_1_1_SOURCES)/patched.stamp ;
$(RELEASE_1_2_RTL) $(patsubst tb/%,$(RELEASE_1_2_SOURCES)/tb/%,$(wildcard tb/*.sv)): $(RELEASE_1_2_SOURCES)/patched.stamp ;

$(addsuffix /design.json,$(RELEASE_SOURCES)): %/design.json: design.json eco/design_list.py
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/design_list.py $< $@ --sources $*

$(addsuffix /designs/noc_tile.json,$(RELEASE_SOURCES)): %/designs/noc_tile.json: designs/noc_tile.json eco/design_list.py
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/design_list.py $< $@ --sources $* --config $(NOC_TILE_CONFIG)

# the project's checks read release 1.2's design
DESIGN_JSON := $(RELEASE_1_2_SOURCES)/design.json
DESIGN_SOURCES := $(RELEASE_1_2_SOURCES)
DESIGN_PREREQUISITES := eco-sources
CI_START := release-1.0
signoff-tile: release-1.0-start

# the tile: release 1.0's flow with the settings of eco/noc_tile
NOC_TILE_CONFIG := eco/noc_tile/config.mk
NOC_TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(NOC_TILE_CONFIG) WORK_HOME=$(NOC_TILE_BUILD) NUM_CORES=4 \
    -o $(NOC_TILE_RESULTS)/1_2_yosys.v -o $(NOC_TILE_RESULTS)/1_2_yosys.sdc
$(NOC_TILE_STAMPS)/floorplan: eco/noc_tile/config.mk
$(NOC_TILE_STAMPS)/place: eco/noc_tile/global_place_done.tcl eco/noc_tile/spare_plan.tcl eco/spares.tcl eco/spare_targets.tcl
$(NOC_TILE_STAMPS)/cts: eco/noc_tile/tree.tcl eco/spares.tcl flow/port_buffers.tcl

# release 1.1's block: the ECO on release 1.0's routed block with the present tile views, in the flow variant
# release_1_1, checked against the digests of its release run
RELEASE_1_1_DIGESTS := eco/release_1_1.sha256
RELEASE_1_1_BLOCK_FLOW = $(CARNELIAN_ROUTER_FLOW) FLOW_VARIANT=release_1_1
RELEASE_1_1_BLOCK_RESULTS := $(CARNELIAN_BUILD)/results/sky130hd/carnelian_noc/release_1_1
RELEASE_1_1_BLOCK_LOGS := $(CARNELIAN_BUILD)/logs/sky130hd/carnelian_noc/release_1_1
RELEASE_1_1_BLOCK_REPORTS := $(CARNELIAN_BUILD)/reports/sky130hd/carnelian_noc/release_1_1
RELEASE_1_1_BLOCK_DEF := $(RELEASE_1_1_BLOCK_RESULTS)/6_final.def
CARNELIAN_STAMPS := $(CARNELIAN_BUILD)/stamps
RELEASE_1_1_ECO_INPUTS := $(RELEASE_1_0_DIGESTS) eco/eco.tcl eco/free_sites.tcl eco/spares.tcl eco/spare_targets.tcl \
    eco/carnelian_noc/eco_edit.tcl flow/carnelian_noc/padding.tcl $(RELEASE_1_1_SOURCES)/rtl/cfg_decoder.sv \
    constraints/carnelian_noc.func.sdc flow/carnelian_noc/config.mk flow/wire_rc.tcl $(CARNELIAN_VIEWS)
RELEASE_1_1_ECO = ECO_START=$(RELEASE_1_0_BLOCK_DEF) ECO_SDC=$(RELEASE_1_0_BLOCK_SDC) ECO_START_SPEF=$(RELEASE_1_0_BLOCK_SPEF) \
    ECO_EDIT=eco/carnelian_noc/eco_edit.tcl ECO_PADDING=flow/carnelian_noc/padding.tcl \
    ECO_DECODER_RTL=$(RELEASE_1_1_SOURCES)/rtl/cfg_decoder.sv \
    $(RELEASE_1_1_BLOCK_FLOW) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(CARNELIAN_STAMPS)/eco_1_1: $(RELEASE_1_1_ECO_INPUTS)
	mkdir -p $(@D)
	cat $^ | cmp -s - $@ || { rm -f $(RELEASE_1_1_BLOCK_RESULTS)/6_1_fill.odb; cat $^ > $@; }
	touch $@

$(RELEASE_1_1_BLOCK_RESULTS)/6_1_fill.odb: $(CARNELIAN_STAMPS)/eco_1_1 | release-1.0-start
	mkdir -p $(RELEASE_1_1_BLOCK_RESULTS) $(RELEASE_1_1_BLOCK_LOGS) $(RELEASE_1_1_BLOCK_REPORTS)
	rm -f $(RELEASE_1_1_BLOCK_RESULTS)/6_final.* $(RELEASE_1_1_BLOCK_LOGS)/6_report.log
	$(RELEASE_1_1_ECO) > $(CARNELIAN_BUILD)/eco_1_1.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/eco_1_1.log; exit 1)
	grep '^router_violations 0$$' $(RELEASE_1_1_BLOCK_REPORTS)/eco.txt || (cat $(RELEASE_1_1_BLOCK_REPORTS)/eco.txt; exit 1)
	cp $(RELEASE_1_0_BLOCK_SDC) $(RELEASE_1_1_BLOCK_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_1_0_BLOCK_SDC) $(RELEASE_1_1_BLOCK_RESULTS)/6_final.sdc

$(RELEASE_1_1_BLOCK_LOGS)/6_report.log: $(RELEASE_1_1_BLOCK_RESULTS)/6_1_fill.odb
	$(RELEASE_1_1_BLOCK_FLOW) do-6_report

.PHONY: release-1.1 release-1.1-start release-1.1-digests
release-1.1: noc_tile-final $(RELEASE_1_1_BLOCK_LOGS)/6_report.log

# the start of release 1.2, as release 1.1's release run left it
release-1.1-start: release-1.1
	sha256sum --check --strict $(RELEASE_1_1_DIGESTS)

# the layouts of release 1.1 as built, against the same digests
release-1.1-digests:
	sha256sum --check --strict $(RELEASE_1_1_DIGESTS)

# the block: synthesis of release 1.2's RTL, and the metal-only ECO on release 1.1's block
CARNELIAN_RTL := $(RELEASE_1_2_RTL)
$(CARNELIAN_NETLIST): $(RELEASE_1_2_RTL)

CARNELIAN_ECO_INPUTS := $(RELEASE_1_1_DIGESTS) eco/eco.tcl eco/free_sites.tcl eco/carnelian_noc/eco_edit_1_2.tcl \
    flow/carnelian_noc/padding.tcl $(RELEASE_1_2_SOURCES)/rtl/cfg_decoder.sv constraints/carnelian_noc.func.sdc \
    flow/carnelian_noc/config.mk flow/wire_rc.tcl $(CARNELIAN_VIEWS)
CARNELIAN_ECO = ECO_START=$(RELEASE_1_1_BLOCK_DEF) ECO_SDC=$(RELEASE_1_0_BLOCK_SDC) \
    ECO_EDIT=eco/carnelian_noc/eco_edit_1_2.tcl ECO_PADDING=flow/carnelian_noc/padding.tcl \
    ECO_DECODER_RTL=$(RELEASE_1_2_SOURCES)/rtl/cfg_decoder.sv \
    $(CARNELIAN_ROUTER_FLOW) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(CARNELIAN_STAMPS)/eco: $(CARNELIAN_ECO_INPUTS)
	mkdir -p $(@D)
	cat $^ | cmp -s - $@ || { rm -f $(CARNELIAN_RESULTS)/6_1_fill.odb; cat $^ > $@; }
	touch $@

$(CARNELIAN_RESULTS)/6_1_fill.odb: $(CARNELIAN_STAMPS)/eco | release-1.1-start
	mkdir -p $(CARNELIAN_RESULTS) $(CARNELIAN_LOGS) $(CARNELIAN_REPORTS)
	rm -f $(CARNELIAN_RESULTS)/6_final.* $(CARNELIAN_LOGS)/6_report.log
	$(CARNELIAN_ECO) > $(CARNELIAN_BUILD)/eco.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/eco.log; exit 1)
	grep '^router_violations 0$$' $(CARNELIAN_REPORTS)/eco.txt || (cat $(CARNELIAN_REPORTS)/eco.txt; exit 1)
	cp $(RELEASE_1_0_BLOCK_SDC) $(CARNELIAN_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_1_0_BLOCK_SDC) $(CARNELIAN_RESULTS)/6_final.sdc

$(CARNELIAN_LOGS)/6_report.log: $(CARNELIAN_RESULTS)/6_1_fill.odb
	$(CARNELIAN_ROUTER_FLOW) do-6_report

$(CARNELIAN_RESULTS)/6_final.gds: $(CARNELIAN_LOGS)/6_report.log
	$(CARNELIAN_ROUTER_FLOW) do-gds

.PHONY: carnelian_noc-eco carnelian_noc-eco-final carnelian_noc-eco-gds
carnelian_noc-eco: $(CARNELIAN_LOGS)/6_report.log

carnelian_noc-eco-final: $(CARNELIAN_NETLIST) carnelian_noc-eco
	mkdir -p $(CARNELIAN_FINAL)
	cp $(CARNELIAN_RESULTS)/6_final.def $(CARNELIAN_FINAL)/carnelian_noc.def
	cp $(CARNELIAN_RESULTS)/6_final.v $(CARNELIAN_FINAL)/carnelian_noc.v
	cp $(CARNELIAN_REPORTS)/final_summary.txt $(CARNELIAN_REPORTS)/clock_tree.txt $(CARNELIAN_FINAL)/
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/carnelian_noc/final_image.tcl > $(CARNELIAN_BUILD)/final_image.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/final_image.log; exit 1)
	cp $(CARNELIAN_BUILD)/final_small.png runs/carnelian_noc_final.png

# the tiles' and SRAMs' layouts are merged, and the block's pin shapes are drawn on datatype 20 too
carnelian_noc-eco-gds: carnelian_noc-eco-final $(CARNELIAN_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/noc_tile/pin_shapes.py $(CARNELIAN_RESULTS)/6_final.gds $(CARNELIAN_FINAL)/carnelian_noc.gds > $(CARNELIAN_BUILD)/pin_shapes.log 2>&1 || (tail -20 $(CARNELIAN_BUILD)/pin_shapes.log; exit 1)
	tail -1 $(CARNELIAN_BUILD)/pin_shapes.log

# the layouts of release 1.2, against the digests of its release run
RELEASE_1_2_DIGESTS := eco/release_1_2.sha256
.PHONY: release-1.2-digests
release-1.2-digests:
	sha256sum --check --strict $(RELEASE_1_2_DIGESTS)

# what the project's targets build and judge
BLOCK_GDS := carnelian_noc-eco-gds
SIGNOFF_TILE := signoff/noc_tile_1_2.toml
SIGNOFF_BLOCK := signoff/carnelian_noc_1_2.toml
SIGNOFF_SCRIPTS += release-1.1-digests release-1.2-digests check-revision-ties spares-report
ECO_CHECKS := release-1.1-digests release-1.2-digests release-1.0-start-selftest spares-report spares-report-selftest \
    check-revision-ties check-revision-ties-selftest check-revision-ties-folded revision-mutants
REVISION_TIES_RTL := $(RELEASE_1_2_SOURCES)/rtl/cfg_decoder.sv

# the trial of the tile's spares on release 1.0's routed tile, kept with its record (the tile is laid out anew)
NOC_TILE_ECO_TRIAL := $(BUILD)/noc_tile_eco_trial
.PHONY: noc_tile-eco-trial
noc_tile-eco-trial: release-1.0-start
	rm -rf $(NOC_TILE_ECO_TRIAL)
	ECO_START=$(RELEASE_1_0_TILE_DEF) ECO_SDC=constraints/noc_tile.func.sdc ECO_EDIT=eco/noc_tile/eco_edit.tcl \
	    ECO_PADDING=flow/noc_tile/padding.tcl $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(NOC_TILE_CONFIG) WORK_HOME=$(NOC_TILE_ECO_TRIAL) NUM_CORES=8 \
	    run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(NOC_TILE_ECO_TRIAL).log 2>&1 || (tail -20 $(NOC_TILE_ECO_TRIAL).log; exit 1)
	cat $(NOC_TILE_ECO_TRIAL)/reports/sky130hd/noc_tile/base/eco.txt

# Metal-only trial: revision 1.2 set on the 1.1 block by moving tie connections alone, judged by the sign-off's
# frozen check (base layers) and equivalence with the RTL of release 1.1 at revision 1.2. Release 1.2 makes the
# same tie moves in its ECO, so the trial is no longer among the checks; it runs as before on release 1.1's block.
REVISION_TRIAL := $(BUILD)/revision_trial
REVISION_TRIAL_MAJOR := 1
REVISION_TRIAL_MINOR := 2
REVISION_TRIAL_RTL := $(patsubst $(RELEASE_1_1_SOURCES)/rtl/%,$(REVISION_TRIAL)/rtl/%,$(RELEASE_1_1_RTL))

.PHONY: revision-trial
$(REVISION_TRIAL)/rtl/cfg_decoder.sv: $(RELEASE_1_1_SOURCES)/rtl/cfg_decoder.sv
	mkdir -p $(@D)
	cp $(filter-out $<,$(RELEASE_1_1_RTL)) $(@D)/
	sed -e "s/REVISION_MAJOR = 8'd[0-9]*;/REVISION_MAJOR = 8'd$(REVISION_TRIAL_MAJOR);/" \
	    -e "s/REVISION_MINOR = 8'd[0-9]*;/REVISION_MINOR = 8'd$(REVISION_TRIAL_MINOR);/" $< > $@
	grep -q "REVISION_MINOR = 8'd$(REVISION_TRIAL_MINOR);" $@

$(REVISION_TRIAL)/synth/carnelian_noc.v: $(REVISION_TRIAL)/rtl/cfg_decoder.sv constraints/carnelian_noc.func.sdc $(SYNTH_SCRIPT)
	$(SYNTH) carnelian_noc $(REVISION_TRIAL)/synth $(REVISION_TRIAL_RTL) > $(REVISION_TRIAL)/synth.log 2>&1 || (tail -20 $(REVISION_TRIAL)/synth.log; exit 1)

$(REVISION_TRIAL)/carnelian_noc.def: $(RELEASE_1_1_BLOCK_DEF) eco/revision_trial.tcl
	mkdir -p $(@D)
	TRIAL_START=$(RELEASE_1_1_BLOCK_DEF) TRIAL_SDC=$(RELEASE_1_1_BLOCK_RESULTS)/6_final.sdc TRIAL_DIR=$(REVISION_TRIAL) \
	    TRIAL_MAJOR=$(REVISION_TRIAL_MAJOR) TRIAL_MINOR=$(REVISION_TRIAL_MINOR) \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/carnelian_noc/config.mk \
	    WORK_HOME=$(REVISION_TRIAL)/work NUM_CORES=8 run RUN_SCRIPT=eco/revision_trial.tcl RUN_LOG_NAME_STEM=trial \
	    > $(REVISION_TRIAL)/trial.log 2>&1 || (tail -20 $(REVISION_TRIAL)/trial.log; exit 1)
	cat $(REVISION_TRIAL)/trial.txt
	grep -q '^router_violations 0$$' $(REVISION_TRIAL)/trial.txt

revision-trial: $(REVISION_TRIAL)/carnelian_noc.def $(REVISION_TRIAL)/synth/carnelian_noc.v eco-sources
	$(PYTHON_EXE) scripts/revision_ties.py --rtl $(REVISION_TRIAL)/rtl/cfg_decoder.sv $(REVISION_TRIAL)/carnelian_noc.v
	signoff run signoff/revision_trial.toml --only frozen,equiv -j $(THREADS) --out $(REVISION_TRIAL)/signoff

# count, share of cell area and reach of the spare groups at both levels, and their pictures in runs/
SPARES_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
.PHONY: spares-report
spares-report:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spares_report.py $(NOC_TILE_FINAL)/noc_tile.def runs/noc_tile_spares.png \
	    --lef $(SPARES_LEFS) --width 700
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spares_report.py $(CARNELIAN_FINAL)/carnelian_noc.def runs/carnelian_noc_spares.png \
	    --lef $(SPARES_LEFS) --lef $(TILE_ABSTRACT)/noc_tile.lef --lef $(SRAM_COPY)/$(SRAM_NAME).lef --width 900

# the report on a copy of the tile's DEF with one spare inverter of another size must fail
SPARES_SELFTEST := $(BUILD)/checks/spares
.PHONY: spares-report-selftest
spares-report-selftest:
	rm -rf $(SPARES_SELFTEST) && mkdir -p $(SPARES_SELFTEST)
	sed '0,/\(- spare_[a-z0-9]*_1_inv_2 sky130_fd_sc_hd__\)inv_2/s//\1inv_4/' $(NOC_TILE_FINAL)/noc_tile.def > $(SPARES_SELFTEST)/resized.def
	! cmp -s $(NOC_TILE_FINAL)/noc_tile.def $(SPARES_SELFTEST)/resized.def
	if QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spares_report.py $(SPARES_SELFTEST)/resized.def $(SPARES_SELFTEST)/resized.png \
	    --lef $(SPARES_LEFS) > $(SPARES_SELFTEST)/resized.log 2>&1; then \
	    echo "selftest resized_spare: FAIL, the report passed a group with an inv_4"; exit 1; \
	fi
	grep -q 'spares: FAIL, group .* inv_4' $(SPARES_SELFTEST)/resized.log
	echo "selftest resized_spare: the report fails as expected: $$(grep -m1 'spares: FAIL' $(SPARES_SELFTEST)/resized.log | cut -c1-80)"
