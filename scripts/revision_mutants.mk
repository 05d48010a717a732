# REVISION (0x10FE) against mutants of its value and of its decode
# Each patch in tests/cases/revision_mutants changes one thing of the revision in cfg_decoder.sv: a bit of
# REVISION_MAJOR or REVISION_MINOR, a bit of the decoded address, the read or write arm, or a tie cell's
# outputs. Each is applied to a copy of the RTL and the bench's configuration run must fail on it; the unpatched
# copy must pass it. A mutant that does not build is an error of the check, not a catch.

.PHONY: revision-mutants

REVISION_MUTANTS_DIR := $(CHECKS)/revision_mutants
REVISION_MUTANTS := $(basename $(notdir $(wildcard tests/cases/revision_mutants/*.patch)))
# the run that reads and writes REVISION and the addresses one bit away from it; the sign-off adds the
# first clock's period to every run, so this does too
REVISION_MUTANTS_RUN ?= +test=config +period_ns=9.09
REVISION_MUTANTS_TIMEOUT ?= 600
REVISION_MUTANTS_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
REVISION_MUTANTS_MODELS = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

# $(1): the folder that holds the copy of the design's sources; writes $(1)/bench.f, $(1)/build.log and $(1)/run.log and
# sets verdict to pass, fail (the run failed or hung) or build (the copy did not build). The bench's last
# BENCH line is read, since the simulator may print its own lines after it.
revision_mutants_run = \
    printf '%s\n' $(addprefix $(1)/,$(DESIGN_RTL)) $(REVISION_MUTANTS_BENCH) $(REVISION_MUTANTS_MODELS) > $(1)/bench.f; \
    status=0; \
    $(SIMULATE) --lint-only $(SIMULATE_TOP) noc_tb -f $(1)/bench.f > $(1)/build.log 2>&1 || status=$$?; \
    if [ $$status -ne 0 ]; then verdict=build; else \
        timeout $(REVISION_MUTANTS_TIMEOUT) $(SIMULATE) $(SIMULATE_TOP) noc_tb -f $(1)/bench.f $(REVISION_MUTANTS_RUN) \
            > $(1)/run.log 2>&1 || status=$$?; \
        if [ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(1)/run.log && [ "$$(grep -E '^BENCH ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ]; \
        then verdict=pass; else verdict=fail; fi; \
    fi

revision-mutants: $(DESIGN_PREREQUISITES)
	@rm -rf $(REVISION_MUTANTS_DIR) && mkdir -p $(REVISION_MUTANTS_DIR)
	@[ -n "$(REVISION_MUTANTS)" ] || { echo "revision mutants: FAIL, no patch in tests/cases/revision_mutants"; exit 1; }
	@failed=0; caught=0; survived=0; broken=0; \
	dir=$(REVISION_MUTANTS_DIR)/control; mkdir -p $$dir/$(DESIGN_SOURCES); cp -r $(DESIGN_SOURCES)/rtl $$dir/$(DESIGN_SOURCES)/; \
	$(call revision_mutants_run,$$dir); \
	case $$verdict in \
	    pass) echo "revision control: passes";; \
	    fail) echo "revision control: FAIL, the unpatched RTL fails the run (see $$dir/run.log)"; failed=1;; \
	    *) echo "revision control: FAIL, the unpatched RTL does not build (see $$dir/build.log)"; failed=1;; \
	esac; \
	for mutant in $(REVISION_MUTANTS); do \
	    dir=$(REVISION_MUTANTS_DIR)/$$mutant; mkdir -p $$dir/$(DESIGN_SOURCES); cp -r $(DESIGN_SOURCES)/rtl $$dir/$(DESIGN_SOURCES)/; \
	    if ! patch -s -d $$dir/$(DESIGN_SOURCES) -p1 < tests/cases/revision_mutants/$$mutant.patch > $$dir/patch.log 2>&1; then \
	        echo "revision mutant $$mutant: ERROR, the patch does not apply (see $$dir/patch.log)"; \
	        broken=$$((broken + 1)); continue; \
	    fi; \
	    $(call revision_mutants_run,$$dir); \
	    case $$verdict in \
	        fail) echo "revision mutant $$mutant: caught ($$(grep -m1 -E '^ERROR|^BENCH FAIL' $$dir/run.log || echo "exit $$status"))"; \
	              caught=$$((caught + 1));; \
	        pass) echo "revision mutant $$mutant: SURVIVED"; survived=$$((survived + 1));; \
	        *) echo "revision mutant $$mutant: ERROR, the mutant does not build (see $$dir/build.log)"; \
	           broken=$$((broken + 1));; \
	    esac; \
	done; \
	total=$(words $(REVISION_MUTANTS)); \
	echo "revision mutants: $$caught of $$total caught, $$survived survived, $$broken did not build or apply; control $$([ $$failed -eq 0 ] && echo passed || echo FAILED)"; \
	[ $$failed -eq 0 ] && [ $$caught -eq $$total ]
