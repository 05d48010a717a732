SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
STAMPS := $(BUILD)/stamps
STAMP := sh scripts/content_stamp.sh
THREADS ?= 4

RTL_PACKAGE := rtl/noc_pkg.sv
TILE_RTL := $(RTL_PACKAGE) rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/async_fifo.sv \
	$(filter-out rtl/noc_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/async_fifo.sv, \
	rtl/noc_tile.sv $(wildcard rtl/tile_*.sv))
BLOCK_RTL := $(TILE_RTL) $(filter-out $(TILE_RTL),$(wildcard rtl/*.sv))
BENCH := $(wildcard tb/*.sv)

.PHONY: all test ci bench signoff signoff-tile signoff-block early checks clean-stamps

all: place

# content stamps: a stage reruns when the content of its inputs changes
.PHONY: FORCE
FORCE:

$(STAMPS)/%.inputs: FORCE
	@$(STAMP) $@ $(STAMP_INPUTS_$*)

STAMP_INPUTS_tile_rtl = $(TILE_RTL)
STAMP_INPUTS_block_rtl = $(BLOCK_RTL)
STAMP_INPUTS_bench = $(BLOCK_RTL) $(BENCH)

-include tools/tools.mk
-include flow/noc_tile.mk
-include flow/carnelian_noc.mk
-include model/model.mk
-include scripts/checks.mk

# fast checks of the sources, at both levels
bench:
	signoff run signoff/noc_tile.toml --only lock,design,bench --out $(BUILD)/signoff-bench/noc_tile
	signoff run signoff/carnelian_noc.toml --only lock,design,bench --out $(BUILD)/signoff-bench/carnelian_noc

# what continuous integration runs on every landing
test: ci
ci: bench ci-flow

# the whole sign-off, one level at a time
signoff: signoff-tile signoff-block
signoff-tile:
	signoff run signoff/noc_tile.toml -j $(THREADS)
signoff-block: signoff-tile
	signoff run signoff/carnelian_noc.toml -j $(THREADS)

clean-stamps:
	rm -rf $(STAMPS)
