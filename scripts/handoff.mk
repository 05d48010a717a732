FLAT := $(BUILD)/flat
HANDOFF := $(BUILD)/handoff
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TILES := u_tile_nw u_tile_ne u_tile_se u_tile_sw
FLAT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLAT_LIBERTY_slow := $(FLAT_CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib
FLAT_LIBERTY_fast := $(FLAT_CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLAT_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLAT_SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLAT_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
FLAT_RC_slow := $(FLAT_RC_RULES).max.calibre
FLAT_RC_fast := $(FLAT_RC_RULES).min.calibre

# final layouts
FLAT_DATABASE_noc_tile := $(TILE_RESULTS)/6_final.odb
FLAT_DATABASE_carnelian_noc := $(BLOCK_RESULTS)/6_final.odb
FLAT_NETLIST_noc_tile := $(BUILD)/noc_tile/final/noc_tile.v
FLAT_NETLIST_carnelian_noc := $(BLOCK_RESULTS)/6_final.v
FLAT_ROUTED_NETLIST_noc_tile := $(TILE_RESULTS)/6_final.v
FLAT_ROUTED_NETLIST_carnelian_noc := $(BLOCK_RESULTS)/6_final.v
FLAT_SPEF = $(FLAT)/spef/$(1)_$(2).spef

# inputs of one session: $(1) level, $(2) mode, $(3) corner
flat_inputs_noc_tile = FLAT_TOP=noc_tile FLAT_NETLISTS="$(FLAT_NETLIST_noc_tile)" \
    FLAT_SPEFS=". $(call FLAT_SPEF,noc_tile,$(3))" FLAT_LIBERTY="$(FLAT_LIBERTY_$(3))" \
    FLAT_SDC=constraints/noc_tile.$(2).sdc
flat_inputs_carnelian_noc = FLAT_TOP=carnelian_noc FLAT_NETLISTS="$(FLAT_NETLIST_noc_tile) $(FLAT_NETLIST_carnelian_noc)" \
    FLAT_SPEFS=". $(call FLAT_SPEF,carnelian_noc,$(3)) $(foreach tile,$(FLAT_TILES),$(tile) $(call FLAT_SPEF,noc_tile,$(3)))" \
    FLAT_LIBERTY="$(FLAT_LIBERTY_$(3)) $(FLAT_SRAM_VIEWS)/lib/$(FLAT_SRAM)_TT_1p8V_25C.lib" \
    FLAT_SDC=constraints/carnelian_noc.$(2).sdc

# limits of the specification's clock budgets; at the tile alone its own skew limit binds
CLOCK_LIMITS_carnelian_noc := CLOCK_INSERTION_LIMIT=6.0 CLOCK_SKEW_LIMIT=0.8 TILE_SKEW_LIMIT=0.3
CLOCK_LIMITS_noc_tile := CLOCK_INSERTION_LIMIT=6.0 CLOCK_SKEW_LIMIT=0.3 TILE_SKEW_LIMIT=0.3

# One session of a check. Its failures are printed one a line, and a session that stops without its summary
# fails too. $(1) check, $(2) level, $(3) mode, $(4) corner, $(5) output folder
flat_session = out=$(5)/$(3)_$(4); rm -rf $$out; mkdir -p $$out; status=0; \
    env -u FLOW_SCAN_EN_FREE $(call flat_inputs_$(2),$(2),$(3),$(4)) $(CLOCK_LIMITS_$(2)) \
        FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$$out FLAT_CASE=$$case $$session_env \
        $(OPENROAD_EXE) -no_init -exit scripts/$(1).tcl > $$out.log 2>&1 || status=$$?; \
    label="$(subst _, ,$(1)) $(2) $(3) $(4)"; \
    if [ -s $$out/failures.txt ]; then sed "s|^|$$label: FAIL, |" $$out/failures.txt; fi; \
    if [ $$status -ne 0 ] && [ ! -s $$out/failures.txt ]; then echo "$$label: FAIL, the session stopped with status $$status (see $$out.log)"; tail -5 $$out.log; fi; \
    if [ $$status -eq 0 ] && [ ! -f $$out/summary.txt ]; then echo "$$label: FAIL, no summary (see $$out.log)"; status=1; fi; \
    [ $$status -eq 0 ] || any_failed=1

# The level's final netlist and routed database must be of the same run. The block must have been laid out
# against the abstract of the tile run that is read here, or its wires may miss the tile's pins.
FLAT_TILE_STAMP := $(BUILD)/noc_tile/abstract/source.stamp
flat_ready = ready=1; \
    for file in $(FLAT_NETLIST_$(1)) $(FLAT_DATABASE_$(1)); do \
        [ -f $$file ] || { echo "$(2) $(1): FAIL, no $$file, so the level's final layout is missing"; ready=0; }; \
    done; \
    if [ $$ready -eq 1 ] && ! cmp -s $(FLAT_NETLIST_$(1)) $(FLAT_ROUTED_NETLIST_$(1)); then \
        echo "$(2) $(1): FAIL, $(FLAT_NETLIST_$(1)) is not the netlist of $(FLAT_DATABASE_$(1))"; ready=0; \
    fi; \
    if [ $$ready -eq 1 ] && [ $(1) = carnelian_noc ]; then \
        if [ ! -f $(FLAT_TILE_STAMP) ] || [ ! $(FLAT_DATABASE_$(1)) -nt $(FLAT_TILE_STAMP) ] || \
            ! sha1sum --quiet -c $(FLAT_TILE_STAMP) > /dev/null 2>&1; then \
            echo "$(2) $(1): FAIL, the block was not laid out against the tile abstract of the present tile run ($(FLAT_TILE_STAMP))"; ready=0; \
        fi; \
    fi

# parasitics of each level and corner, extracted from the routed database with the kit's rules
$(call FLAT_SPEF,noc_tile,%): $(wildcard $(FLAT_DATABASE_noc_tile)) scripts/extract_parasitics.tcl
	@$(call extract,noc_tile,$*,$@)

$(call FLAT_SPEF,carnelian_noc,%): $(wildcard $(FLAT_DATABASE_carnelian_noc)) scripts/extract_parasitics.tcl
	@$(call extract,carnelian_noc,$*,$@)

extract = mkdir -p $(dir $(3)); \
    [ -f $(FLAT_DATABASE_$(1)) ] || { echo "extraction $(1) $(2): FAIL, no routed database $(FLAT_DATABASE_$(1))"; exit 1; }; \
    EXTRACT_DATABASE=$(FLAT_DATABASE_$(1)) EXTRACT_CORNER=$(2) EXTRACT_RULES=$(FLAT_RC_$(2)) EXTRACT_SPEF=$(3).part \
        $(OPENROAD_EXE) -no_init -exit scripts/extract_parasitics.tcl > $(3:.spef=.log) 2>&1 || \
        { echo "extraction $(1) $(2): FAIL (see $(3:.spef=.log))"; tail -5 $(3:.spef=.log); exit 1; }; \
    mv $(3).part $(3)

FLAT_SPEFS_noc_tile = $(foreach corner,$(FLAT_CORNERS),$(call FLAT_SPEF,noc_tile,$(corner)))
FLAT_SPEFS_carnelian_noc = $(FLAT_SPEFS_noc_tile) $(foreach corner,$(FLAT_CORNERS),$(call FLAT_SPEF,carnelian_noc,$(corner)))
FLAT_LEVELS_noc_tile := noc_tile
FLAT_LEVELS_carnelian_noc := noc_tile carnelian_noc

# A check at one level, in every mode and corner, with its table. $(1) check, $(2) level, $(3) table heading
define flat_check
	@case=""; session_env=""; any_failed=0; \
	$(foreach level,$(FLAT_LEVELS_$(2)),$(call flat_ready,$(level),$(subst _, ,$(1))); [ $$ready -eq 1 ] || any_failed=1;) \
	[ $$any_failed -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory -s $(FLAT_SPEFS_$(2)) || exit 1; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(1),$(2),$(mode),$(corner),$(FLAT)/$(2)/$(1));)) \
	echo; echo "$(subst _, ,$(1)) $(2), from $(FLAT_DATABASE_$(2)) of $$(date -r $(FLAT_DATABASE_$(2)) '+%F %T')"; \
	( echo "$(3)"; cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(2)/$(1)/$(mode)_$(corner)/summary.txt)) 2>/dev/null ) | column -t -s "$$(printf '\t')"; \
	if [ $$any_failed -eq 0 ]; then echo "$(subst _, ,$(1)) $(2): PASS"; else echo "$(subst _, ,$(1)) $(2): FAIL"; exit 1; fi
endef

# the tile's result is reported even where the block's is missing
both_levels = status=0; $(MAKE) --no-print-directory $(1)-tile || status=1; $(MAKE) --no-print-directory $(1)-block || status=1; exit $$status

FLAT_TIMING_HEADING := mode	corner	setup	setup_tns	hold	hold_tns	agent_setup	agent_hold	inner_setup	inner_hold	egress1_setup	egress1_hold	failures
CLOCK_HEADING := mode	corner	clock	registers	earliest	latest	latest_late	skew	port_registers	port_skew	worst_tile_skew	tile	worst_slew

.PHONY: flat-timing flat-timing-tile flat-timing-block clock-check clock-check-tile clock-check-block
flat-timing:
	@$(call both_levels,flat-timing)

flat-timing-tile:
	$(call flat_check,flat_timing,noc_tile,$(FLAT_TIMING_HEADING))

flat-timing-block:
	$(call flat_check,flat_timing,carnelian_noc,$(FLAT_TIMING_HEADING))

clock-check:
	@$(call both_levels,clock-check)

clock-check-tile:
	$(call flat_check,clock_check,noc_tile,$(CLOCK_HEADING))

clock-check-block:
	$(call flat_check,clock_check,carnelian_noc,$(CLOCK_HEADING))

# Each case edits the inputs or the constraints of one session, func at the slow corner, and the check must fail
# on it with the expected line, which the unedited session does not print. A case's name gives the check and
# the level (tile or block).
FLAT_CASES = $(basename $(notdir $(wildcard tests/cases/flat/$(1)_*.tcl)))
flat_level = $$(case $$name in *_block_*) echo carnelian_noc;; *) echo noc_tile;; esac)

define flat_selftest
	@session_env=""; passed=0; failed=0; rm -rf $(FLAT)/selftest/$(1); mkdir -p $(FLAT)/selftest/$(1); \
	$(MAKE) --no-print-directory -s $(FLAT_SPEFS_noc_tile) || exit 1; \
	for name in $(call FLAT_CASES,$(2)); do \
	    level=$(flat_level); \
	    if [ $$level = carnelian_noc ] && ! $(MAKE) --no-print-directory -s $(FLAT_SPEFS_carnelian_noc); then \
	        echo "selftest $$name: FAIL, the block's final layout is missing"; failed=$$((failed + 1)); continue; \
	    fi; \
	    expected=$$(cat tests/cases/flat/$$name.expect); \
	    baseline=$(FLAT)/selftest/$(1)/unedited_$$level; \
	    if [ ! -d $$baseline ]; then \
	        case=""; if [ $$level = carnelian_noc ]; then \
	            $(call flat_session,$(1),carnelian_noc,func,slow,$$baseline); \
	        else \
	            $(call flat_session,$(1),noc_tile,func,slow,$$baseline); \
	        fi > $$baseline.lines 2>&1; \
	    fi; \
	    case=tests/cases/flat/$$name.tcl; \
	    if [ $$level = carnelian_noc ]; then \
	        $(call flat_session,$(1),carnelian_noc,func,slow,$(FLAT)/selftest/$(1)/$$name); \
	    else \
	        $(call flat_session,$(1),noc_tile,func,slow,$(FLAT)/selftest/$(1)/$$name); \
	    fi > $(FLAT)/selftest/$(1)/$$name.lines 2>&1; \
	    lines=$(FLAT)/selftest/$(1)/$$name.lines; \
	    if grep -qF -- "$$expected" $$baseline.lines; then \
	        echo "selftest $$name: FAIL, the unedited session already gives '$$expected'"; failed=$$((failed + 1)); \
	    elif [ $$status -ne 1 ]; then \
	        echo "selftest $$name: FAIL, the check exited $$status, not 1"; failed=$$((failed + 1)); \
	    elif ! grep -qF -- "$$expected" $$lines; then \
	        echo "selftest $$name: FAIL, no line with '$$expected'"; failed=$$((failed + 1)); \
	    else \
	        echo "selftest $$name: the check fails as expected: $$(grep -F -m1 -- "$$expected" $$lines)"; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "$(subst _, ,$(1)) selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: flat-timing-selftest clock-check-selftest
flat-timing-selftest:
	$(call flat_selftest,flat_timing,timing)

clock-check-selftest:
	$(call flat_selftest,clock_check,clock)

# pin order along each edge, from the level's latest DEF
PIN_ORDER_DEF_noc_tile = $(BUILD)/noc_tile/final/noc_tile.def
PIN_ORDER_DEF_carnelian_noc = $(firstword $(shell ls -t $(BLOCK_RESULTS)/6_final.def $(BUILD)/carnelian_noc/placed.def 2>/dev/null))
HANDOFF_noc_tile := $(HANDOFF)/noc_tile
HANDOFF_carnelian_noc := $(HANDOFF)
COMMIT = $(shell git describe --always --dirty)

PIN_ORDER_NETLIST_noc_tile = $(BUILD)/noc_tile/synth/noc_tile.v
PIN_ORDER_NETLIST_carnelian_noc = $(BUILD)/carnelian_noc/synth/carnelian_noc.v

# a DEF older than the level's synthesized netlist belongs to an earlier design and is refused
pin_order = def=$(1); [ -f "$$def" ] || { echo "pin order $(2): FAIL, no DEF$${def:+ $$def}"; exit 1; }; \
    [ ! -f $(PIN_ORDER_NETLIST_$(2)) ] || [ $$def -nt $(PIN_ORDER_NETLIST_$(2)) ] || \
        { echo "pin order $(2): FAIL, $$def is older than $(PIN_ORDER_NETLIST_$(2))"; exit 1; }; \
    tclsh scripts/pin_order.tcl $$def $(HANDOFF_$(2)) $(COMMIT) $(3)

.PHONY: pin-order pin-order-tile pin-order-block pin-order-doc
pin-order:
	@$(call both_levels,pin-order)

pin-order-tile:
	@$(call pin_order,$(PIN_ORDER_DEF_noc_tile),noc_tile)

pin-order-block:
	@$(call pin_order,$(PIN_ORDER_DEF_carnelian_noc),carnelian_noc)

# the block's list as a document, written only on request
pin-order-doc:
	@$(call pin_order,$(PIN_ORDER_DEF_carnelian_noc),carnelian_noc,doc/pin_order.rst)

# Hand-off views of one level. The timing models are written from the flat design, one corner a session, with
# the constraints less their driving cells, whose delay would otherwise enter every arc. scan_en stays free, so
# that the models hold the shift paths too.
HANDOFF_GDS_noc_tile = cp $(BUILD)/noc_tile/final/noc_tile.gds $(HANDOFF_noc_tile)/noc_tile.gds
HANDOFF_GDS_carnelian_noc = $(PYTHON_EXE) scripts/merge_gds.py $(BLOCK_RESULTS)/6_final.gds $(HANDOFF)/carnelian_noc.gds \
    noc_tile=$(BUILD)/noc_tile/final/noc_tile.gds $(FLAT_SRAM)=$(FLAT_SRAM_VIEWS)/gds/$(FLAT_SRAM).gds
HANDOFF_DEF_noc_tile = $(BUILD)/noc_tile/final/noc_tile.def
HANDOFF_DEF_carnelian_noc = $(BLOCK_RESULTS)/6_final.def
HANDOFF_INPUTS_noc_tile = $(BUILD)/noc_tile/final/noc_tile.gds $(HANDOFF_DEF_noc_tile)
HANDOFF_INPUTS_carnelian_noc = $(HANDOFF_INPUTS_noc_tile) $(BLOCK_RESULTS)/6_final.gds $(HANDOFF_DEF_carnelian_noc)

define handoff_level
	@session_env=""; case=""; any_failed=0; \
	$(foreach level,$(FLAT_LEVELS_$(1)),$(call flat_ready,$(level),hand-off); [ $$ready -eq 1 ] || any_failed=1;) \
	for file in $(HANDOFF_INPUTS_$(1)); do \
	    [ -f $$file ] || { echo "hand-off $(1): FAIL, no $$file"; any_failed=1; }; \
	done; \
	[ $$any_failed -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory -s $(FLAT_SPEFS_$(1)) || exit 1; \
	views=$(HANDOFF_$(1)); mkdir -p $$views; \
	rm -f $(foreach corner,$(FLAT_CORNERS),$$views/$(1)_$(corner).lib) $$views/$(1).lef $$views/$(1).gds; \
	sed '/set_driving_cell/d' constraints/$(1).func.sdc > $(FLAT)/$(1)/model.sdc; \
	$(foreach corner,$(FLAT_CORNERS),session_env="FLAT_SDC=$(FLAT)/$(1)/model.sdc FLOW_SCAN_EN_FREE=1 HANDOFF_VIEW=liberty HANDOFF_LIBERTY=$$views/$(1)_$(corner).lib"; \
	    $(call flat_session,handoff_views,$(1),func,$(corner),$(FLAT)/$(1)/handoff_views);) \
	HANDOFF_VIEW=lef HANDOFF_DATABASE=$(FLAT_DATABASE_$(1)) HANDOFF_LEF=$$views/$(1).lef \
	    $(OPENROAD_EXE) -no_init -exit scripts/handoff_views.tcl > $(FLAT)/$(1)/handoff_lef.log 2>&1 || \
	    { echo "hand-off $(1): FAIL, no abstract (see $(FLAT)/$(1)/handoff_lef.log)"; any_failed=1; }; \
	$(HANDOFF_GDS_$(1)) || any_failed=1; \
	cp $(FLAT_NETLIST_$(1)) $$views/$(1).v; \
	$(foreach corner,$(FLAT_CORNERS),cp $(call FLAT_SPEF,$(1),$(corner)) $$views/$(1)_$(corner).spef;) \
	$(foreach mode,$(FLAT_MODES),cp constraints/$(1).$(mode).sdc $$views/$(1).$(mode).sdc;) \
	( $(call pin_order,$(HANDOFF_DEF_$(1)),$(1)) ) || any_failed=1; \
	for file in $(1).gds $(1).lef $(1).v $(foreach corner,$(FLAT_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	    $(foreach mode,$(FLAT_MODES),$(1).$(mode).sdc) $(foreach edge,north east south west,pin_order_$(edge).txt); do \
	    [ -s $$views/$$file ] || { echo "hand-off $(1): FAIL, $$views/$$file was not written"; any_failed=1; }; \
	done; \
	ls -l $$views | grep -v '^total\|^d'; \
	if [ $$any_failed -eq 0 ]; then echo "hand-off $(1): PASS, views in $$views"; else echo "hand-off $(1): FAIL"; exit 1; fi
endef

.PHONY: handoff handoff-tile handoff-block
handoff:
	@$(call both_levels,handoff)

handoff-tile:
	$(call handoff_level,noc_tile)

handoff-block:
	$(call handoff_level,carnelian_noc)
