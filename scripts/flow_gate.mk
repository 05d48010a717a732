FLOW_GATE_CHECKS := $(BUILD)/checks/flow_gate
FLOW_GATE = $(OPENROAD_EXE) -no_init -exit scripts/flow_gate.tcl
FLOW_GATE_PENDING ?= signoff/pending
export FLOW_GATE_RC := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

.PHONY: flow-gate flow-gate-tile flow-gate-block flow-gate-selftest flow-gate-libraries

# both corners' Liberty, as a level's config.mk lists them
flow-gate-libraries:
	@echo "export FLOW_GATE_SLOW_LIBS='$(strip $(SLOW_LIB_FILES))' FLOW_GATE_FAST_LIBS='$(strip $(FAST_LIB_FILES))'"

flow_gate_libraries = libraries="$$($(MAKE) -s --no-print-directory -f $(1) -f scripts/flow_gate.mk flow-gate-libraries)" && eval "$$libraries"

# input ports that load nothing by design
# Writes ignore the bits above a register's fields (Interface specification, Tile registers). A tile's widest
# field is 10 bits, so it reads cfg_wdata[9:0], and the block's configuration port passes on cfg_wdata[15:0].
FLOW_GATE_UNREAD_noc_tile := $(foreach bit,10 11 12 13 14 15,cfg_wdata[$(bit)])
FLOW_GATE_UNREAD_carnelian_noc := $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,cfg_wdata[$(bit)])

# $(1) level, $(2) config.mk, $(3) work folder of the level's flow, $(4) pending list
define flow_gate_run
( $(call flow_gate_libraries,$(2)); \
FLOW_GATE_LEVEL=$(1) FLOW_GATE_PENDING=$(4) FLOW_GATE_UNREAD_INPUTS='$(FLOW_GATE_UNREAD_$(1))' \
FLOW_GATE_RESULTS=$(3)/results/sky130hd/$(1)/base \
FLOW_GATE_REPORTS=$(3)/reports/sky130hd/$(1)/base \
$(FLOW_GATE) )
endef

flow-gate-tile:
	@mkdir -p $(FLOW_GATE_CHECKS)
	@$(call flow_gate_run,noc_tile,$(NOC_TILE_CONFIG),$(BUILD)/noc_tile,$(FLOW_GATE_PENDING)) > $(FLOW_GATE_CHECKS)/noc_tile.log 2>&1 || status=$$?; \
	grep -e '^gate ' -e '^    ' -e '^flow gate ' $(FLOW_GATE_CHECKS)/noc_tile.log || true; \
	grep -q '^flow gate noc_tile: PASS' $(FLOW_GATE_CHECKS)/noc_tile.log && [ -z "$$status" ]

flow-gate-block:
	@mkdir -p $(FLOW_GATE_CHECKS)
	@$(call flow_gate_run,carnelian_noc,flow/carnelian_noc/config.mk,$(BUILD)/carnelian_noc,$(FLOW_GATE_PENDING)) > $(FLOW_GATE_CHECKS)/carnelian_noc.log 2>&1 || status=$$?; \
	grep -e '^gate ' -e '^    ' -e '^flow gate ' $(FLOW_GATE_CHECKS)/carnelian_noc.log || true; \
	grep -q '^flow gate carnelian_noc: PASS' $(FLOW_GATE_CHECKS)/carnelian_noc.log && [ -z "$$status" ]

# both levels are judged even when the tile fails
flow-gate:
	@failed=0; \
	$(MAKE) --no-print-directory flow-gate-tile || failed=1; \
	$(MAKE) --no-print-directory flow-gate-block || failed=1; \
	exit $$failed

# Each case edits a copy of the tile's latest database, constraints, reports or pending list, and
# the gate must fail on it with a line starting with each line of the case's .expect. The unedited
# copy must not give the first of them, which names the fault that the edit made. The gate exits 2
# where it cannot make a check (an expected line with ' error: ') and 1 on findings alone.
FLOW_GATE_CASES := $(basename $(notdir $(wildcard tests/cases/flow_gate/*.tcl)))
FLOW_GATE_TILE := $(BUILD)/noc_tile
FLOW_GATE_TILE_RESULTS := $(FLOW_GATE_TILE)/results/sky130hd/noc_tile/base
FLOW_GATE_TILE_STAGE = $(firstword $(foreach stage,6_final 5_route 5_1_grt 4_cts 3_place,$(if $(wildcard $(FLOW_GATE_TILE_RESULTS)/$(stage).odb),$(stage))))

FLOW_GATE_TILE_SDC = $(firstword $(wildcard $(FLOW_GATE_TILE_RESULTS)/$(FLOW_GATE_TILE_STAGE).sdc) \
    $(if $(filter 6_final,$(FLOW_GATE_TILE_STAGE)),$(wildcard $(FLOW_GATE_TILE_RESULTS)/6_1_fill.sdc)))

# $(1) case folder: a copy of the stage's database and constraints, and the router's report
define flow_gate_copy
rm -rf $(1) && mkdir -p $(1)/results/sky130hd/noc_tile/base $(1)/reports/sky130hd/noc_tile/base && \
cp $(FLOW_GATE_TILE_RESULTS)/$(FLOW_GATE_TILE_STAGE).odb $(1)/results/sky130hd/noc_tile/base/ && \
cp $(FLOW_GATE_TILE_SDC) $(1)/results/sky130hd/noc_tile/base/$(FLOW_GATE_TILE_STAGE).sdc && \
{ [ ! -f $(FLOW_GATE_TILE_RESULTS)/6_final.spef ] || \
  ln -s $(abspath $(FLOW_GATE_TILE_RESULTS))/6_final.spef $(1)/results/sky130hd/noc_tile/base/6_final.spef; } && \
{ [ ! -f $(FLOW_GATE_TILE)/reports/sky130hd/noc_tile/base/5_route_drc.rpt ] || \
  cp $(FLOW_GATE_TILE)/reports/sky130hd/noc_tile/base/5_route_drc.rpt $(1)/reports/sky130hd/noc_tile/base/; }
endef

flow-gate-selftest:
	@[ -n "$(FLOW_GATE_TILE_STAGE)" ] || { echo "flow gate selftest: FAIL, no tile database in $(FLOW_GATE_TILE_RESULTS)"; exit 1; }
	@[ -n "$(FLOW_GATE_TILE_SDC)" ] || { echo "flow gate selftest: FAIL, no constraints beside $(FLOW_GATE_TILE_STAGE).odb"; exit 1; }
	@rm -rf $(FLOW_GATE_CHECKS)/selftest && mkdir -p $(FLOW_GATE_CHECKS)/selftest
	@baseline=$(FLOW_GATE_CHECKS)/selftest/unedited; \
	$(call flow_gate_copy,$$baseline); \
	( $(call flow_gate_run,noc_tile,$(NOC_TILE_CONFIG),$$baseline,$$baseline/pending) ) > $$baseline.log 2>&1 || true; \
	passed=0; failed=0; \
	for case in $(FLOW_GATE_CASES); do \
	    folder=$(FLOW_GATE_CHECKS)/selftest/$$case; log=$$folder.log; \
	    $(call flow_gate_copy,$$folder); \
	    if ! CASE_RESULTS=$$folder/results/sky130hd/noc_tile/base CASE_REPORTS=$$folder/reports/sky130hd/noc_tile/base \
	        CASE_STAGE=$(FLOW_GATE_TILE_STAGE) CASE_PENDING=$$folder/pending \
	        $(OPENROAD_EXE) -no_init -exit tests/cases/flow_gate/$$case.tcl > $$folder.edit.log 2>&1; then \
	        echo "selftest $$case: FAIL, the edit did not apply (see $$folder.edit.log)"; failed=$$((failed + 1)); continue; \
	    fi; \
	    status=0; \
	    ( $(call flow_gate_run,noc_tile,$(NOC_TILE_CONFIG),$$folder,$$folder/pending) ) > $$log 2>&1 || status=$$?; \
	    verdict=""; first=1; \
	    while IFS= read -r expected; do \
	        [ -n "$$expected" ] || continue; \
	        if [ $$first -eq 1 ] && grep -q "^$$expected" $$baseline.log; then verdict="the unedited copy already gives '$$expected'"; break; fi; \
	        if ! grep -q "^$$expected" $$log; then verdict="no line starting '$$expected'"; break; fi; \
	        first=0; \
	    done < tests/cases/flow_gate/$$case.expect; \
	    expected_status=1; grep -q ' error: ' tests/cases/flow_gate/$$case.expect && expected_status=2; \
	    if [ -z "$$verdict" ] && [ $$status -ne $$expected_status ]; then verdict="the gate exited $$status, not $$expected_status"; fi; \
	    if [ -n "$$verdict" ]; then \
	        echo "selftest $$case: FAIL, $$verdict (see $$log)"; failed=$$((failed + 1)); \
	    else \
	        echo "selftest $$case: the gate fails as expected, exit $$status:"; \
	        sed 's/^/^/' tests/cases/flow_gate/$$case.expect | grep -f - $$log | sed 's/^/    /'; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "flow gate selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# scan shift in the netlist of each level's latest database
SCAN_SHIFT_CHECKS := $(BUILD)/checks/scan_shift
SCAN_SHIFT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SHIFT_MODELS = tb/sram_model.sv -DFUNCTIONAL -DUNIT_DELAY= \
    -v $(SCAN_SHIFT_CELLS)/primitives.v -v $(SCAN_SHIFT_CELLS)/sky130_fd_sc_hd.v

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-block check-scan-shift-selftest

# $(1) work folder of the level's flow, $(2) level, $(3) netlist to write
define scan_shift_netlist
SCAN_SHIFT_RESULTS=$(1)/results/sky130hd/$(2)/base SCAN_SHIFT_NETLIST=$(3) \
    $(OPENROAD_EXE) -no_init -exit scripts/scan_shift_netlist.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }; \
grep '^scan shift netlist' $(3).log
endef

# $(1) level, $(2) number of chains, $(3) netlists, top level first, $(4) prefix of the run's files
define scan_shift_run
status=0; \
python3 scripts/scan_shift.py --top $(1) --level $(1) --chains $(2) $(addprefix --netlist ,$(3)) \
    --bench $(4)_tb.sv --list $(4)_chains.txt > $(4).log 2>&1 || status=1; \
printf '%s\n' $(3) $(SIMULATE_NETLIST_OPTIONS) $(SCAN_SHIFT_MODELS) $(4)_tb.sv > $(4).f; \
$(SIMULATE) $(SIMULATE_TOP) scan_shift_tb -f $(4).f >> $(4).log 2>&1 || status=1; \
grep -e '^scan chain' -e '^scan shift' -e 'Error' -e 'ERROR' $(4).log || true; \
grep -q '^scan shift $(1): PASS' $(4).log && [ $$status -eq 0 ]
endef

check-scan-shift: check-scan-shift-tile check-scan-shift-block

check-scan-shift-tile:
	@mkdir -p $(SCAN_SHIFT_CHECKS)
	@$(call scan_shift_netlist,$(BUILD)/noc_tile,noc_tile,$(SCAN_SHIFT_CHECKS)/noc_tile.v)
	@$(call scan_shift_run,noc_tile,5,$(SCAN_SHIFT_CHECKS)/noc_tile.v,$(SCAN_SHIFT_CHECKS)/noc_tile)

# the tiles in the block run on the tile's own netlist
check-scan-shift-block:
	@mkdir -p $(SCAN_SHIFT_CHECKS)
	@$(call scan_shift_netlist,$(BUILD)/noc_tile,noc_tile,$(SCAN_SHIFT_CHECKS)/noc_tile.v)
	@$(call scan_shift_netlist,$(BUILD)/carnelian_noc,carnelian_noc,$(SCAN_SHIFT_CHECKS)/carnelian_noc.v)
	@$(call scan_shift_run,carnelian_noc,9,$(SCAN_SHIFT_CHECKS)/carnelian_noc.v $(SCAN_SHIFT_CHECKS)/noc_tile.v,$(SCAN_SHIFT_CHECKS)/carnelian_noc)

# Each case edits a copy of the tile's netlist, and the check must fail on it with a line starting with
# each line of the case's .expect. In broken_scd a flop's scan input is left open, and in
# bypassed_flop the simulator runs the edited copy against the bench made from the unedited netlist.
define scan_shift_expect
while IFS= read -r expected; do \
    grep -q "^$$expected" $(2).log || \
        { echo "selftest $(1): FAIL, no line starting '$$expected' (see $(2).log)"; exit 1; }; \
done < tests/cases/scan_shift/$(1).expect; \
echo "selftest $(1): the check fails as expected:"; \
sed 's/^/^/' tests/cases/scan_shift/$(1).expect | grep -f - $(2).log | sed 's/^/    /'
endef

check-scan-shift-selftest:
	@rm -rf $(SCAN_SHIFT_CHECKS)/selftest && mkdir -p $(SCAN_SHIFT_CHECKS)/selftest
	@$(call scan_shift_netlist,$(BUILD)/noc_tile,noc_tile,$(SCAN_SHIFT_CHECKS)/selftest/noc_tile.v)
	@folder=$(SCAN_SHIFT_CHECKS)/selftest; \
	( $(call scan_shift_run,noc_tile,5,$$folder/noc_tile.v,$$folder/unedited) ) > /dev/null || \
	    { echo "scan shift selftest: FAIL, the unedited netlist does not pass (see $$folder/unedited.log)"; exit 1; }; \
	python3 tests/cases/scan_shift/broken_scd.py $$folder/noc_tile.v $$folder/unedited_chains.txt $$folder/broken_scd.v; \
	if ( $(call scan_shift_run,noc_tile,5,$$folder/broken_scd.v,$$folder/broken_scd) ) > /dev/null; then \
	    echo "selftest broken_scd: FAIL, the check passed"; exit 1; \
	fi; \
	$(call scan_shift_expect,broken_scd,$$folder/broken_scd); \
	python3 tests/cases/scan_shift/bypassed_flop.py $$folder/noc_tile.v $$folder/unedited_chains.txt $$folder/bypassed_flop.v; \
	printf '%s\n' $$folder/bypassed_flop.v $(SIMULATE_NETLIST_OPTIONS) $(SCAN_SHIFT_MODELS) $$folder/unedited_tb.sv > $$folder/bypassed_flop.f; \
	if $(SIMULATE) $(SIMULATE_TOP) scan_shift_tb -f $$folder/bypassed_flop.f > $$folder/bypassed_flop.log 2>&1; then \
	    echo "selftest bypassed_flop: FAIL, the simulator exited 0"; exit 1; \
	fi; \
	$(call scan_shift_expect,bypassed_flop,$$folder/bypassed_flop); \
	echo "scan shift selftest: 2 cases fail as expected"
