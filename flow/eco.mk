# Release 1.0 is rebuilt from its commit in a folder of its own, so that its layouts stay the signed-off ones
# whatever this checkout's RTL and tile views are. Its routed DEFs are the starts of the 1.1 ECOs, and a start
# whose digest differs from the committed one is refused.
RELEASE_1_0_COMMIT := a7b29ef
RELEASE_1_0 := $(BUILD)/release_1_0
RELEASE_1_0_DIGESTS := flow/eco/release_1_0.sha256
RELEASE_1_0_TILE_DEF := $(RELEASE_1_0)/build/noc_tile/final/noc_tile.def
RELEASE_1_0_BLOCK_DEF := $(RELEASE_1_0)/build/carnelian_noc/final/carnelian_noc.def
# the block's constraints as its flow wrote them, with the port budgets set against the built tree
RELEASE_1_0_BLOCK_SDC := $(RELEASE_1_0)/build/carnelian_noc/results/sky130hd/carnelian_noc/base/6_1_fill.sdc
# the block's extraction as its flow wrote it from the routed database, for the nets at the tile pins
RELEASE_1_0_BLOCK_SPEF := $(RELEASE_1_0)/build/carnelian_noc/results/sky130hd/carnelian_noc/base/6_final.spef
RELEASE_1_0_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_1_0) THREADS=$(THREADS)

.PHONY: release-1.0 release-1.0-start release-1.0-signoff release-1.0-start-selftest

# a shallow checkout fetches the history that holds release 1.0
$(RELEASE_1_0)/Makefile:
	rm -rf $(RELEASE_1_0)
	mkdir -p $(RELEASE_1_0)
	git rev-parse --quiet --verify $(RELEASE_1_0_COMMIT)^{commit} > /dev/null || git fetch --quiet --unshallow origin
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0)

# both levels to GDS, as release 1.0's own make builds them
$(RELEASE_1_0)/layouts.stamp: $(RELEASE_1_0)/Makefile
	$(RELEASE_1_0_MAKE) noc_tile-gds > $(RELEASE_1_0)/tile.log 2>&1 || (tail -20 $(RELEASE_1_0)/tile.log; exit 1)
	$(RELEASE_1_0_MAKE) carnelian_noc-gds > $(RELEASE_1_0)/block.log 2>&1 || (tail -20 $(RELEASE_1_0)/block.log; exit 1)
	touch $@

release-1.0: $(RELEASE_1_0)/layouts.stamp

release-1.0-start: release-1.0
	cd $(RELEASE_1_0) && sha256sum --check --strict $(abspath $(RELEASE_1_0_DIGESTS))

# release 1.0's own sign-off and scripts, in its folder
release-1.0-signoff: release-1.0
	$(RELEASE_1_0_MAKE) signoff

# the start check on a copy of the block's start with one coordinate changed must refuse it
RELEASE_1_0_SELFTEST := $(BUILD)/checks/release_1_0_start
release-1.0-start-selftest: release-1.0
	rm -rf $(RELEASE_1_0_SELFTEST)
	mkdir -p $(RELEASE_1_0_SELFTEST)/build/noc_tile/final $(RELEASE_1_0_SELFTEST)/build/carnelian_noc/final \
	    $(RELEASE_1_0_SELFTEST)/build/carnelian_noc/results/sky130hd/carnelian_noc/base
	cp $(RELEASE_1_0_TILE_DEF) $(RELEASE_1_0_SELFTEST)/build/noc_tile/final/
	cp $(RELEASE_1_0_BLOCK_SDC) $(RELEASE_1_0_SELFTEST)/build/carnelian_noc/results/sky130hd/carnelian_noc/base/
	awk '!done && /^    - u_cfg_decoder/ && /PLACED/ { sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } { print }' \
	    $(RELEASE_1_0_BLOCK_DEF) > $(RELEASE_1_0_SELFTEST)/build/carnelian_noc/final/carnelian_noc.def
	! cmp -s $(RELEASE_1_0_BLOCK_DEF) $(RELEASE_1_0_SELFTEST)/build/carnelian_noc/final/carnelian_noc.def
	if (cd $(RELEASE_1_0_SELFTEST) && sha256sum --check --strict $(abspath $(RELEASE_1_0_DIGESTS))) > $(RELEASE_1_0_SELFTEST)/check.log 2>&1; then \
	    echo "selftest changed_start: FAIL, the start check took a changed block start"; exit 1; \
	fi
	grep -q 'carnelian_noc.def: FAILED$$' $(RELEASE_1_0_SELFTEST)/check.log
	[ $$(grep -c ': OK$$' $(RELEASE_1_0_SELFTEST)/check.log) -eq 2 ]
	echo "selftest changed_start: the start check refuses it: $$(grep FAILED $(RELEASE_1_0_SELFTEST)/check.log)"

# ECO of the block on release 1.0's routed block and the present tile views: the revision register and spares
CARNELIAN_STAMPS := $(CARNELIAN_BUILD)/stamps
CARNELIAN_ECO_INPUTS := $(RELEASE_1_0_DIGESTS) flow/eco/eco.tcl flow/eco/free_sites.tcl flow/eco/spares.tcl \
    flow/eco/spare_targets.tcl flow/carnelian_noc/eco_edit.tcl flow/carnelian_noc/padding.tcl rtl/cfg_decoder.sv \
    constraints/carnelian_noc.func.sdc flow/carnelian_noc/config.mk flow/wire_rc.tcl $(CARNELIAN_VIEWS)
CARNELIAN_ECO = ECO_START=$(RELEASE_1_0_BLOCK_DEF) ECO_SDC=$(RELEASE_1_0_BLOCK_SDC) ECO_START_SPEF=$(RELEASE_1_0_BLOCK_SPEF) \
    ECO_EDIT=flow/carnelian_noc/eco_edit.tcl ECO_PADDING=flow/carnelian_noc/padding.tcl \
    $(CARNELIAN_ROUTER_FLOW) run RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(CARNELIAN_STAMPS)/eco: $(CARNELIAN_ECO_INPUTS)
	mkdir -p $(@D)
	cat $^ | cmp -s - $@ || { rm -f $(CARNELIAN_RESULTS)/6_1_fill.odb; cat $^ > $@; }
	touch $@

$(CARNELIAN_RESULTS)/6_1_fill.odb: $(CARNELIAN_STAMPS)/eco | release-1.0
	cd $(RELEASE_1_0) && sha256sum --check --strict $(abspath $(RELEASE_1_0_DIGESTS))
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

.PHONY: carnelian_noc-eco
carnelian_noc-eco: $(CARNELIAN_LOGS)/6_report.log

# the trial of the tile's spares on release 1.0's routed tile, kept with its record (the tile is laid out anew)
NOC_TILE_ECO_TRIAL := $(BUILD)/noc_tile_eco_trial
.PHONY: noc_tile-eco-trial
noc_tile-eco-trial: release-1.0-start
	rm -rf $(NOC_TILE_ECO_TRIAL)
	ECO_START=$(RELEASE_1_0_TILE_DEF) ECO_SDC=constraints/noc_tile.func.sdc ECO_EDIT=flow/noc_tile/eco_edit.tcl \
	    ECO_PADDING=flow/noc_tile/padding.tcl $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/noc_tile/config.mk WORK_HOME=$(NOC_TILE_ECO_TRIAL) NUM_CORES=8 \
	    run RUN_SCRIPT=flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(NOC_TILE_ECO_TRIAL).log 2>&1 || (tail -20 $(NOC_TILE_ECO_TRIAL).log; exit 1)
	cat $(NOC_TILE_ECO_TRIAL)/reports/sky130hd/noc_tile/base/eco.txt

# Metal-only trial: revision 1.2 set on the 1.1 block by moving tie connections alone, judged by the sign-off's
# frozen check (base layers) and equivalence with the RTL at 1.2. The trial is not released.
REVISION_TRIAL := $(BUILD)/revision_trial
REVISION_TRIAL_MAJOR := 1
REVISION_TRIAL_MINOR := 2
REVISION_TRIAL_RTL := $(patsubst rtl/%,$(REVISION_TRIAL)/rtl/%,$(CARNELIAN_RTL))

.PHONY: revision-trial
$(REVISION_TRIAL)/rtl/cfg_decoder.sv: rtl/cfg_decoder.sv
	mkdir -p $(@D)
	cp $(filter-out rtl/cfg_decoder.sv,$(CARNELIAN_RTL)) $(@D)/
	sed -e "s/REVISION_MAJOR = 8'd[0-9]*;/REVISION_MAJOR = 8'd$(REVISION_TRIAL_MAJOR);/" \
	    -e "s/REVISION_MINOR = 8'd[0-9]*;/REVISION_MINOR = 8'd$(REVISION_TRIAL_MINOR);/" $< > $@
	grep -q "REVISION_MINOR = 8'd$(REVISION_TRIAL_MINOR);" $@

$(REVISION_TRIAL)/synth/carnelian_noc.v: $(REVISION_TRIAL)/rtl/cfg_decoder.sv constraints/carnelian_noc.func.sdc $(SYNTH_SCRIPT)
	$(SYNTH) carnelian_noc $(REVISION_TRIAL)/synth $(REVISION_TRIAL_RTL) > $(REVISION_TRIAL)/synth.log 2>&1 || (tail -20 $(REVISION_TRIAL)/synth.log; exit 1)

$(REVISION_TRIAL)/carnelian_noc.def: $(CARNELIAN_FINAL)/carnelian_noc.def flow/eco/revision_trial.tcl
	mkdir -p $(@D)
	TRIAL_START=$(CARNELIAN_FINAL)/carnelian_noc.def TRIAL_SDC=$(CARNELIAN_RESULTS)/6_final.sdc TRIAL_DIR=$(REVISION_TRIAL) \
	    TRIAL_MAJOR=$(REVISION_TRIAL_MAJOR) TRIAL_MINOR=$(REVISION_TRIAL_MINOR) \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/carnelian_noc/config.mk \
	    WORK_HOME=$(REVISION_TRIAL)/work NUM_CORES=8 run RUN_SCRIPT=flow/eco/revision_trial.tcl RUN_LOG_NAME_STEM=trial \
	    > $(REVISION_TRIAL)/trial.log 2>&1 || (tail -20 $(REVISION_TRIAL)/trial.log; exit 1)
	cat $(REVISION_TRIAL)/trial.txt
	grep -q '^router_violations 0$$' $(REVISION_TRIAL)/trial.txt

revision-trial: $(REVISION_TRIAL)/carnelian_noc.def $(REVISION_TRIAL)/synth/carnelian_noc.v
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
