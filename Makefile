SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 4

# The sources of this checkout are release 1.0, which these settings build and judge. With eco/, the checkout
# builds release 1.1 as an ECO on release 1.0, and release 1.0 is rebuilt in a folder of its own.
BLOCK_GDS := carnelian_noc-gds
SIGNOFF_TILE := signoff/noc_tile.toml
SIGNOFF_BLOCK := signoff/carnelian_noc.toml
SIGNOFF_SCRIPTS := flat-timing clock-check check-floorplan check-scan-shift check-reset-x check-reset-x-netlist \
    handoff handoff-timing handoff-selftest
NOC_TILE_CONFIG := flow/noc_tile/config.mk
DESIGN_JSON := design.json
DESIGN_SOURCES := .
DESIGN_PREREQUISITES :=
CI_START :=
ECO_CHECKS :=

-include tools/tools.mk
-include flow/noc_tile.mk
-include flow/carnelian_noc.mk
-include model/model.mk
-include eco/eco.mk

all: noc_tile-gds $(BLOCK_GDS)

BLOCK_CI_STAGE ?= $(BLOCK_GDS)
BLOCK_CI_DEF ?= $(BUILD)/carnelian_noc/final/carnelian_noc.def
-include scripts/checks.mk

# checks of the sources at both levels: lock, design, testbench, coverage and mutants
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
CI := $(BUILD)/ci

bench: $(DESIGN_PREREQUISITES)
	signoff run $(SIGNOFF_TILE) --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI)/sources/noc_tile
	signoff run $(SIGNOFF_BLOCK) --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI)/sources/carnelian_noc

# the tile at full size through GDS, its gate, its early constraints check and its equivalence
ci-tile: noc_tile-gds $(DESIGN_PREREQUISITES)
	$(MAKE) --no-print-directory flow-gate-tile
	signoff run $(SIGNOFF_TILE) --early $(BUILD)/noc_tile/final/noc_tile.def -j $(THREADS) --out $(CI)/early/noc_tile
	$(MAKE) --no-print-directory noc_tile-equivalence

# the block at full size through GDS, its gate, its early constraints check and its equivalence
ci-block: noc_tile-gds $(DESIGN_PREREQUISITES)
	$(MAKE) --no-print-directory $(BLOCK_CI_STAGE)
	$(MAKE) --no-print-directory flow-gate-block
	signoff run $(SIGNOFF_BLOCK) --early $(BLOCK_CI_DEF) -j $(THREADS) --out $(CI)/early/carnelian_noc
	$(MAKE) --no-print-directory carnelian_noc-equivalence

# the project's own checks and their self-tests
ci-checks: ci-block
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest
	$(MAKE) --no-print-directory check-reset-x check-reset-x-selftest check-reset-x-netlist
	$(MAKE) --no-print-directory flow-gate-selftest carnelian_noc-equivalence-selftest
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-selftest
	$(if $(ECO_CHECKS),$(MAKE) --no-print-directory $(ECO_CHECKS))

# What continuous integration runs on every landing. An ECO's start, the tile and the source checks go side by
# side as separate make runs, since the layout flow's own make must not share a job server.
test: ci
ci: $(DESIGN_PREREQUISITES)
	start=0; $(if $(CI_START),$(MAKE) --no-print-directory $(CI_START) & start=$$!;) \
	$(MAKE) --no-print-directory bench & sources=$$!; \
	tile=0; $(MAKE) --no-print-directory ci-tile || tile=$$?; \
	[ $$start -eq 0 ] || wait $$start || { echo "ci: release 1.0's layouts failed"; exit 1; }; \
	wait $$sources || { echo "ci: the source checks failed"; exit 1; }; \
	[ $$tile -eq 0 ] || { echo "ci: the tile failed"; exit 1; }
	$(MAKE) --no-print-directory ci-block ci-checks
	@echo "ci: every step passed"

# the whole sign-off: each level built to GDS and judged, one level at a time, then the project's own checks
# (SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv)
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-tile signoff-block signoff-scripts
signoff: signoff-tile signoff-block signoff-scripts
signoff-tile: noc_tile-gds $(DESIGN_PREREQUISITES)
	signoff run $(SIGNOFF_TILE) -j $(THREADS) $(SIGNOFF_ARGS)
signoff-block: signoff-tile $(BLOCK_GDS)
	signoff run $(SIGNOFF_BLOCK) -j $(THREADS) $(SIGNOFF_ARGS)

# The release bars, on the layouts that make signoff built. They compare the figures with runs/signoff.csv,
# which a run of make signoff with --record must have written and the commit must hold.
.PHONY: signoff-release
signoff-release: $(DESIGN_PREREQUISITES)
	signoff run $(SIGNOFF_TILE) -j $(THREADS) --release
	signoff run $(SIGNOFF_BLOCK) -j $(THREADS) --release

# every script runs even when one before it fails
signoff-scripts: signoff-block
	@failed=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target || { echo "signoff scripts: $$target failed"; failed=1; }; \
	done; \
	exit $$failed
