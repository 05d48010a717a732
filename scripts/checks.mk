CHECKS := $(BUILD)/checks
TILE_RESULTS := $(BUILD)/noc_tile/results/sky130hd/noc_tile/base
BLOCK_RESULTS := $(BUILD)/carnelian_noc/results/sky130hd/carnelian_noc/base
CHECK_FLOORPLAN = $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-tile check-floorplan-block check-floorplan-selftest
.PHONY: check-reset-x check-reset-x-selftest check-reset-x-netlist

# floorplan and scan targets
# The utilization is measured on the earliest floorplan database that holds taps, the rest on the
# latest layout database.
floorplan_settings = settings="$$($(MAKE) -s --no-print-directory -f $(1) -f scripts/check_floorplan.mk floorplan-settings)"; eval "$$settings"
latest_layout = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)) $(1)/3_place.odb)

check-floorplan: check-floorplan-tile check-floorplan-block

check-floorplan-tile:
	@$(call floorplan_settings,$(NOC_TILE_CONFIG)); \
	failed=0; status=3; \
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell; do \
	    [ -f $(TILE_RESULTS)/$$stage.odb ] || continue; \
	    status=0; \
	    CHECK_LEVEL=tile CHECK_STAGE=floorplan CHECK_DESIGN=$(TILE_RESULTS)/$$stage.odb $(CHECK_FLOORPLAN) || status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -ne 3 ] || echo "floorplan tile: no floorplan database with taps in $(TILE_RESULTS)"; \
	[ $$status -eq 0 ] || failed=1; \
	CHECK_LEVEL=tile CHECK_STAGE=layout CHECK_DESIGN=$(TILE_LAYOUT) $(CHECK_FLOORPLAN) || failed=1; \
	exit $$failed

check-floorplan-block:
	@$(call floorplan_settings,flow/carnelian_noc/config.mk); \
	CHECK_LEVEL=block CHECK_STAGE=layout CHECK_DESIGN=$(BLOCK_LAYOUT) $(CHECK_FLOORPLAN)

TILE_LAYOUT ?= $(call latest_layout,$(TILE_RESULTS))
BLOCK_LAYOUT ?= $(call latest_layout,$(BLOCK_RESULTS))

# each case is an edit of a copy of a database, and the check must fail on it with the expected line
FLOORPLAN_CASES := $(basename $(notdir $(wildcard tests/cases/floorplan/*.tcl)))

check-floorplan-selftest:
	@rm -rf $(CHECKS)/floorplan && mkdir -p $(CHECKS)/floorplan
	@passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	    level=$${case%%_*}; stage=$${case#*_}; stage=$${stage%%_*}; \
	    if [ $$level = tile ]; then config=$(NOC_TILE_CONFIG); else config=flow/carnelian_noc/config.mk; fi; \
	    if [ $$stage = floorplan ]; then source=$(TILE_RESULTS)/2_3_floorplan_tapcell.odb; \
	    elif [ $$level = tile ]; then source=$(TILE_LAYOUT); else source=$(BLOCK_LAYOUT); fi; \
	    copy=$(CHECKS)/floorplan/$$case.odb; log=$(CHECKS)/floorplan/$$case.log; \
	    rm -f $$copy; \
	    if ! CASE_SOURCE=$$source CASE_EDIT=tests/cases/floorplan/$$case.tcl CASE_RESULT=$$copy \
	        $(OPENROAD_EXE) -no_init -exit tests/cases/floorplan_edit.tcl > $$log.edit 2>&1; then \
	        echo "selftest $$case: FAIL, the edit did not apply (see $$log.edit)"; failed=$$((failed + 1)); continue; \
	    fi; \
	    status=0; \
	    ( $(call floorplan_settings,$$config); \
	      CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_DESIGN=$$copy $(CHECK_FLOORPLAN) ) > $$log 2>&1 || status=$$?; \
	    expected=$$(cat tests/cases/floorplan/$$case.expect); \
	    baseline=$(CHECKS)/floorplan/unedited_$${level}_$$stage.log; \
	    [ -f $$baseline ] || ( $(call floorplan_settings,$$config); \
	        CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_DESIGN=$$source $(CHECK_FLOORPLAN) ) > $$baseline 2>&1 || true; \
	    if grep -qF -- "$$expected" $$baseline; then \
	        echo "selftest $$case: FAIL, the unedited $$source already gives '$$expected'"; failed=$$((failed + 1)); \
	    elif [ $$status -ne 1 ]; then \
	        echo "selftest $$case: FAIL, the check exited $$status, not 1"; failed=$$((failed + 1)); \
	    elif ! grep -qF -- "$$expected" $$log; then \
	        echo "selftest $$case: FAIL, no line with '$$expected'"; failed=$$((failed + 1)); \
	    else \
	        echo "selftest $$case: the check fails as expected: $$(grep -F -m1 -- "$$expected" $$log)"; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "floorplan selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# reset X-propagation from an all-X start
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RESET_XCHECK_MODELS = tb/sram_model.sv -DFUNCTIONAL -DUNIT_DELAY= \
    -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v scripts/reset_xcheck.sv
RESET_XCHECK = $(SIMULATE) $(SIMULATE_TOP) reset_xcheck_tb -f

check-reset-x: $(DESIGN_PREREQUISITES)
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(DESIGN_RTL) $(RESET_XCHECK_MODELS) > $(CHECKS)/reset/rtl.f
	@$(RESET_XCHECK) $(CHECKS)/reset/rtl.f > $(CHECKS)/reset/rtl.log 2>&1 || status=$$?; \
	grep '^reset X check' $(CHECKS)/reset/rtl.log || true; \
	grep -q '^reset X check: PASS' $(CHECKS)/reset/rtl.log && [ -z "$$status" ]

# the same bench on a copy of the RTL with one reset taken out
check-reset-x-selftest: $(DESIGN_PREREQUISITES)
	@rm -rf $(CHECKS)/reset/selftest && mkdir -p $(CHECKS)/reset/selftest
	@mkdir -p $(CHECKS)/reset/selftest/$(DESIGN_SOURCES)
	@cp -r $(DESIGN_SOURCES)/rtl $(CHECKS)/reset/selftest/$(DESIGN_SOURCES)/
	@patch -s -d $(CHECKS)/reset/selftest/$(DESIGN_SOURCES) -p1 < tests/cases/reset/unreset_write_pointer.patch
	@printf '%s\n' $(addprefix $(CHECKS)/reset/selftest/,$(DESIGN_RTL)) $(RESET_XCHECK_MODELS) > $(CHECKS)/reset/selftest/rtl.f
	@$(RESET_XCHECK) $(CHECKS)/reset/selftest/rtl.f > $(CHECKS)/reset/selftest/rtl.log 2>&1 || status=$$?; \
	grep '^reset X check' $(CHECKS)/reset/selftest/rtl.log || true; \
	if [ -n "$$status" ] && grep -q '^reset X check: FAIL' $(CHECKS)/reset/selftest/rtl.log; then \
	    echo "selftest unreset_write_pointer: the check fails as expected"; \
	else \
	    echo "selftest unreset_write_pointer: FAIL, the check did not fail"; exit 1; \
	fi

RESET_XCHECK_NETLISTS := $(BUILD)/carnelian_noc/synth/carnelian_noc.v $(BUILD)/noc_tile/synth/noc_tile.v

check-reset-x-netlist:
	@mkdir -p $(CHECKS)/reset
	@for netlist in $(RESET_XCHECK_NETLISTS); do \
	    [ -f $$netlist ] || { echo "reset X check: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	@printf '%s\n' $(RESET_XCHECK_NETLISTS) $(SIMULATE_NETLIST_OPTIONS) $(RESET_XCHECK_MODELS) > $(CHECKS)/reset/netlist.f
	@$(RESET_XCHECK) $(CHECKS)/reset/netlist.f > $(CHECKS)/reset/netlist.log 2>&1 || status=$$?; \
	grep '^reset X check' $(CHECKS)/reset/netlist.log || true; \
	grep -q '^reset X check: PASS' $(CHECKS)/reset/netlist.log && [ -z "$$status" ]
-include scripts/flow_gate.mk
-include scripts/handoff.mk
-include scripts/revision_ties.mk
-include scripts/revision_mutants.mk
