REVISION_TIES := python3 scripts/revision_ties.py
REVISION_TIES_DIR := $(CHECKS)/revision_ties
REVISION_TIES_RTL ?= rtl/cfg_decoder.sv
REVISION_TIES_LIBERTY ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
REVISION_TIES_NETLISTS ?= $(BUILD)/carnelian_noc/synth/carnelian_noc.v $(BLOCK_RESULTS)/6_final.v
REVISION_TIES_SOURCE ?= $(firstword $(REVISION_TIES_NETLISTS))
REVISION_TIES_CHECK = $(REVISION_TIES) --rtl $(1) --liberty $(REVISION_TIES_LIBERTY) $(2)

.PHONY: check-revision-ties check-revision-ties-selftest check-revision-ties-folded

# every netlist is checked, and a missing one fails
check-revision-ties:
	@mkdir -p $(REVISION_TIES_DIR)
	@failed=0; \
	for netlist in $(REVISION_TIES_NETLISTS); do \
	    echo "$$netlist"; \
	    $(call REVISION_TIES_CHECK,$(REVISION_TIES_RTL),$$netlist) || failed=1; \
	done; \
	exit $$failed

# each case is an edited copy of the synthesized netlist, and the check must fail on it with the expected line
REVISION_TIES_CASES := $(basename $(notdir $(wildcard tests/cases/revision_ties/*.expect)))

check-revision-ties-selftest:
	@rm -rf $(REVISION_TIES_DIR)/selftest && mkdir -p $(REVISION_TIES_DIR)/selftest
	@python3 tests/cases/revision_ties/make_cases.py $(REVISION_TIES_SOURCE) $(REVISION_TIES_RTL) $(REVISION_TIES_DIR)/selftest
	@cases=$(REVISION_TIES_DIR)/selftest; passed=0; failed=0; \
	status=0; $(call REVISION_TIES_CHECK,$(REVISION_TIES_RTL),$(REVISION_TIES_SOURCE)) > $$cases/unedited.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	    echo "selftest unedited: FAIL, the check exited $$status on $(REVISION_TIES_SOURCE)"; failed=$$((failed + 1)); \
	fi; \
	for case in $(REVISION_TIES_CASES); do \
	    expected=$$(cat tests/cases/revision_ties/$$case.expect); log=$$cases/$$case.log; \
	    status=0; $(call REVISION_TIES_CHECK,$(REVISION_TIES_RTL),$$cases/$$case.v) > $$log 2>&1 || status=$$?; \
	    if grep -qF -- "$$expected" $$cases/unedited.log; then \
	        echo "selftest $$case: FAIL, the unedited netlist already gives '$$expected'"; failed=$$((failed + 1)); \
	    elif [ $$status -ne 1 ]; then \
	        echo "selftest $$case: FAIL, the check exited $$status, not 1"; failed=$$((failed + 1)); \
	    elif ! grep -qF -- "$$expected" $$log; then \
	        echo "selftest $$case: FAIL, no line with '$$expected'"; failed=$$((failed + 1)); \
	    else \
	        echo "selftest $$case: the check fails as expected: $$(grep -F -m1 -- "$$expected" $$log)"; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	status=0; $(call REVISION_TIES_CHECK,$$cases/wrong_output.rtl.sv,$$cases/wrong_output.v) > $$cases/wrong_output_revised.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "selftest wrong_output_revised: the check passes as expected: $$(tail -1 $$cases/wrong_output_revised.log)"; \
	    passed=$$((passed + 1)); \
	else \
	    echo "selftest wrong_output_revised: FAIL, the check exited $$status with the revised RTL"; failed=$$((failed + 1)); \
	fi; \
	echo "revision ties selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the block synthesized with the revision as a constant, on which the check must fail
REVISION_TIES_FOLDED := $(BUILD)/revties

check-revision-ties-folded:
	@rm -rf $(REVISION_TIES_FOLDED) && mkdir -p $(REVISION_TIES_FOLDED)/rtl
	@python3 tests/cases/revision_ties/fold_rtl.py $(REVISION_TIES_RTL) $(REVISION_TIES_FOLDED)/rtl/cfg_decoder.sv
	@$(SYNTH) carnelian_noc $(REVISION_TIES_FOLDED)/synth $(patsubst $(REVISION_TIES_RTL),$(REVISION_TIES_FOLDED)/rtl/cfg_decoder.sv,$(CARNELIAN_RTL)) \
	    > $(REVISION_TIES_FOLDED)/synth.log 2>&1 || (tail -20 $(REVISION_TIES_FOLDED)/synth.log; exit 1)
	@status=0; $(call REVISION_TIES_CHECK,$(REVISION_TIES_RTL),$(REVISION_TIES_FOLDED)/synth/carnelian_noc.v) > $(REVISION_TIES_FOLDED)/check.log 2>&1 || status=$$?; \
	cat $(REVISION_TIES_FOLDED)/check.log; \
	if [ $$status -eq 1 ] && grep -q '^revision ties: FAIL' $(REVISION_TIES_FOLDED)/check.log; then \
	    echo "selftest folded_synthesis: the check fails as expected"; \
	else \
	    echo "selftest folded_synthesis: FAIL, the check exited $$status"; exit 1; \
	fi
