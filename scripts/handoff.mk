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
PIN_ORDER_DOC := doc/pin_order
HANDOFF_noc_tile := $(HANDOFF)/noc_tile
HANDOFF_carnelian_noc := $(HANDOFF)
# The commit is read once, when make starts. Files that the build itself rewrites (these tables, the layout
# pictures and the sign-off record) do not make it dirty.
COMMIT_GENERATED := ':!doc/pin_order' ':!runs/*.png' ':!runs/signoff.csv'
# A copy of the sources outside a checkout, such as the folder where release 1.0 is rebuilt, has no commit.
COMMIT := $(if $(wildcard .git),$(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no -- . $(COMMIT_GENERATED) | grep -q . && echo -dirty),unversioned)

PIN_ORDER_NETLIST_noc_tile = $(BUILD)/noc_tile/synth/noc_tile.v
PIN_ORDER_NETLIST_carnelian_noc = $(BUILD)/carnelian_noc/synth/carnelian_noc.v

# A DEF older than the level's synthesized netlist belongs to an earlier design and is refused. The tables go to
# the hand-off folder and to doc/pin_order, where they are committed.
pin_order = def=$(1); [ -f "$$def" ] || { echo "pin order $(2): FAIL, no DEF$${def:+ $$def}"; exit 1; }; \
    [ ! -f $(PIN_ORDER_NETLIST_$(2)) ] || [ $$def -nt $(PIN_ORDER_NETLIST_$(2)) ] || \
        { echo "pin order $(2): FAIL, $$def is older than $(PIN_ORDER_NETLIST_$(2))"; exit 1; }; \
    tclsh scripts/pin_order.tcl $$def $(HANDOFF_$(2)) $(COMMIT) "make $@" $(PIN_ORDER_DOC) $(3)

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

# Liberty of each level at one corner, the block's with the tile's own hand-off models
HANDOFF_SRAM_LIBERTY := $(FLAT_SRAM_VIEWS)/lib/$(FLAT_SRAM)_TT_1p8V_25C.lib
handoff_liberty_noc_tile = $(FLAT_LIBERTY_$(1))
handoff_liberty_carnelian_noc = $(FLAT_LIBERTY_$(1)) $(HANDOFF_SRAM_LIBERTY) $(HANDOFF_noc_tile)/noc_tile_$(1).lib

# The hand-off constraints are the project's, with the helper's reference registers found on the level's final
# netlist and parasitics. $(1) level, $(2) mode
handoff_constraints = env -u FLOW_SCAN_EN_FREE HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CONSTRAINTS=constraints/$(1).$(2).sdc \
    HANDOFF_NETLIST=$(HANDOFF_$(1))/$(1).v HANDOFF_SDC=$(HANDOFF_$(1))/$(1).$(2).sdc HANDOFF_COMMIT=$(COMMIT) \
    $(foreach corner,$(FLAT_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call handoff_liberty_$(1),$(corner))" \
        HANDOFF_SPEF_$(corner)=$(HANDOFF_$(1))/$(1)_$(corner).spef) \
    $(OPENROAD_EXE) -no_init -exit scripts/handoff_sdc.tcl > $(FLAT)/$(1)/handoff_sdc_$(2).log 2>&1 || \
    { echo "hand-off $(1): FAIL, no $(2) constraints (see $(FLAT)/$(1)/handoff_sdc_$(2).log)"; tail -3 $(FLAT)/$(1)/handoff_sdc_$(2).log; any_failed=1; }

# the block reads the tile's hand-off models, so they must be of the present tile run
HANDOFF_NEEDS_noc_tile :=
HANDOFF_NEEDS_carnelian_noc = $(foreach corner,$(FLAT_CORNERS),$(HANDOFF_noc_tile)/noc_tile_$(corner).lib)

# a file that is missing or older than the level's final database fails. $(1) label, $(2) level, $(3) files
handoff_fresh = for file in $(3); do \
        if [ ! -f $$file ]; then echo "$(1): FAIL, no $$file"; any_failed=1; \
        elif [ ! $$file -nt $(FLAT_DATABASE_$(2)) ]; then echo "$(1): FAIL, $$file is older than $(FLAT_DATABASE_$(2))"; any_failed=1; fi; \
    done

# The tile's abstract is the one the block was laid out against, with its pin notches and antenna gate areas.
HANDOFF_LEF_VIEW_noc_tile = cp $(TILE_ABSTRACT)/noc_tile.lef $(1) > $(FLAT)/noc_tile/handoff_lef.log 2>&1
HANDOFF_LEF_VIEW_carnelian_noc = HANDOFF_VIEW=lef HANDOFF_DATABASE=$(FLAT_DATABASE_carnelian_noc) HANDOFF_LEF=$(1) \
    $(OPENROAD_EXE) -no_init -exit scripts/handoff_views.tcl > $(FLAT)/carnelian_noc/handoff_lef.log 2>&1

define handoff_level
	@session_env=""; case=""; any_failed=0; \
	$(foreach level,$(FLAT_LEVELS_$(1)),$(call flat_ready,$(level),hand-off); [ $$ready -eq 1 ] || any_failed=1;) \
	for file in $(HANDOFF_INPUTS_$(1)); do \
	    [ -f $$file ] || { echo "hand-off $(1): FAIL, no $$file"; any_failed=1; }; \
	done; \
	$(call handoff_fresh,hand-off $(1),noc_tile,$(HANDOFF_NEEDS_$(1))); \
	[ $$any_failed -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory -s $(FLAT_SPEFS_$(1)) || exit 1; \
	views=$(HANDOFF_$(1)); mkdir -p $$views; \
	rm -f $(foreach corner,$(FLAT_CORNERS),$$views/$(1)_$(corner).lib) $$views/$(1).lef $$views/$(1).gds \
	    $(foreach mode,$(FLAT_MODES),$$views/$(1).$(mode).sdc); \
	sed '/set_driving_cell/d' constraints/$(1).func.sdc > $(FLAT)/$(1)/model.sdc; \
	$(foreach corner,$(FLAT_CORNERS),session_env="FLAT_SDC=$(FLAT)/$(1)/model.sdc FLOW_SCAN_EN_FREE=1 HANDOFF_VIEW=liberty HANDOFF_LIBERTY=$$views/$(1)_$(corner).lib"; \
	    $(call flat_session,handoff_views,$(1),func,$(corner),$(FLAT)/$(1)/handoff_views);) \
	$(call HANDOFF_LEF_VIEW_$(1),$$views/$(1).lef) || \
	    { echo "hand-off $(1): FAIL, no abstract (see $(FLAT)/$(1)/handoff_lef.log)"; any_failed=1; }; \
	$(HANDOFF_GDS_$(1)) || any_failed=1; \
	cp $(FLAT_NETLIST_$(1)) $$views/$(1).v; \
	$(foreach corner,$(FLAT_CORNERS),cp $(call FLAT_SPEF,$(1),$(corner)) $$views/$(1)_$(corner).spef;) \
	$(foreach mode,$(FLAT_MODES),$(call handoff_constraints,$(1),$(mode));) \
	( $(call pin_order,$(HANDOFF_DEF_$(1)),$(1)) ) || any_failed=1; \
	for file in $(1).gds $(1).lef $(1).v $(foreach corner,$(FLAT_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	    $(foreach mode,$(FLAT_MODES),$(1).$(mode).sdc) $(foreach edge,north east south west,pin_order_$(edge).txt); do \
	    [ -s $$views/$$file ] || { echo "hand-off $(1): FAIL, $$views/$$file was not written"; any_failed=1; }; \
	done; \
	ls -l $$views | grep -v '^total\|^d'; \
	if [ $$any_failed -eq 0 ]; then echo "hand-off $(1): PASS, views in $$views"; else echo "hand-off $(1): FAIL"; exit 1; fi
endef

# the views of both levels and their checks, each run even where one before it failed
.PHONY: handoff handoff-tile handoff-block
handoff:
	@status=0; \
	for target in handoff-tile handoff-block handoff-sdc-check handoff-lef-check; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

handoff-tile:
	$(call handoff_level,noc_tile)

handoff-block:
	$(call handoff_level,carnelian_noc)

# Sessions on the hand-off files alone. The block is read with the tiles' netlists and parasitics, as flat timing
# reads it, or with the tiles' Liberty models. $(1) level, $(2) reading, $(3) mode, $(4) corner
HANDOFF_READINGS_noc_tile := netlist
HANDOFF_READINGS_carnelian_noc := netlist liberty
HANDOFF_TILE_VIEWS = $(HANDOFF_noc_tile)/noc_tile
handoff_inputs_noc_tile_netlist = HANDOFF_LIBERTY="$(FLAT_LIBERTY_$(4))" HANDOFF_NETLISTS="$(HANDOFF_TILE_VIEWS).v" \
    HANDOFF_SPEFS=". $(HANDOFF_TILE_VIEWS)_$(4).spef"
handoff_inputs_carnelian_noc_netlist = HANDOFF_LIBERTY="$(FLAT_LIBERTY_$(4)) $(HANDOFF_SRAM_LIBERTY)" \
    HANDOFF_NETLISTS="$(HANDOFF_TILE_VIEWS).v $(HANDOFF)/carnelian_noc.v" \
    HANDOFF_SPEFS=". $(HANDOFF)/carnelian_noc_$(4).spef $(foreach tile,$(FLAT_TILES),$(tile) $(HANDOFF_TILE_VIEWS)_$(4).spef)"
handoff_inputs_carnelian_noc_liberty = HANDOFF_LIBERTY="$(call handoff_liberty_carnelian_noc,$(4))" \
    HANDOFF_NETLISTS="$(HANDOFF)/carnelian_noc.v" HANDOFF_SPEFS=". $(HANDOFF)/carnelian_noc_$(4).spef"

# Flat timing reads the same netlists and parasitics with the same timer, so a path between registers must give
# the same slack to the printed 0.001 ns on either side. A port's budget counts here from the register that the
# helper picked among the level's own with both corners loaded, and in flat timing from the one that it picks among
# all registers, the tiles' too, at each corner. Both are registers of the port's clock, so a path at a port may
# move by their spread, which the clock check gives as skew, times the late derate of the constraints.
HANDOFF_TOLERANCE_netlist := 0.002
HANDOFF_LATE_DERATE := 1.05
# A tile path is one arc in the models, looked up in tables of input slew and output load made in the tile's own
# session. Interpolation between table points and the slew that the block gives the tile's pins can move it by a
# few picoseconds at each end.
HANDOFF_TOLERANCE_liberty := 0.010
HANDOFF_JUDGED_noc_tile_netlist := setup hold
HANDOFF_JUDGED_carnelian_noc_netlist := setup hold agent_setup agent_hold inner_setup inner_hold egress1_setup egress1_hold
# The models have no paths inside the tiles, so the worst setup and hold of this reading are shown, not judged.
HANDOFF_JUDGED_carnelian_noc_liberty := agent_setup agent_hold inner_setup inner_hold egress1_setup egress1_hold
handoff_compare = HANDOFF_FLAT_SUMMARY=$(FLAT)/$(1)/flat_timing/$(3)_$(4)/summary.txt \
    HANDOFF_CLOCK_SUMMARY=$(FLAT)/$(1)/clock_check/$(3)_$(4)/summary.txt HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE_$(2)) \
    HANDOFF_LATE_DERATE=$(HANDOFF_LATE_DERATE) HANDOFF_JUDGED="$(HANDOFF_JUDGED_$(1)_$(2))"

# One session, started in the background once fewer than THREADS run; its exit status is kept beside its log.
# $(1) step, $(2) level, $(3) reading, $(4) mode, $(5) corner, $(6) output folder, $(7) timer
handoff_session = out=$(6)/$(2)/$(3)_$(4)_$(5); rm -rf $$out $$out.status; mkdir -p $$out; \
    while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n || true; done; \
    ( status=0; env -u FLOW_SCAN_EN_FREE $(call handoff_inputs_$(2)_$(3),$(2),$(3),$(4),$(5)) \
        HANDOFF_SDC=$(HANDOFF_$(2))/$(2).$(4).sdc HANDOFF_TOP=$(2) HANDOFF_READING=$(3) HANDOFF_MODE=$(4) \
        HANDOFF_CORNER=$(5) HANDOFF_STEP=$(1) HANDOFF_OUT=$$out HANDOFF_CASE=$$case \
        $(call handoff_compare,$(2),$(3),$(4),$(5)) \
        $(7) -no_init -exit scripts/handoff_timing.tcl > $$out.log 2>&1 || status=$$?; echo $$status > $$out.status ) &

# Every session of a check: its failures one a line, and a session that stopped without its results fails too.
# $(1) step, $(2) output folder, $(3) timer, $(4) file that a finished session leaves
define handoff_sessions
	$(foreach level,noc_tile carnelian_noc,$(foreach reading,$(HANDOFF_READINGS_$(level)),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    $(call handoff_session,$(1),$(level),$(reading),$(mode),$(corner),$(2),$(3)))))) \
	wait || true; \
	$(foreach level,noc_tile carnelian_noc,$(foreach reading,$(HANDOFF_READINGS_$(level)),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    out=$(2)/$(level)/$(reading)_$(mode)_$(corner); label="hand-off $(1) $(level) $(reading) $(mode) $(corner)"; \
	    status=$$(cat $$out.status 2>/dev/null || echo unknown); \
	    if [ -s $$out/failures.txt ]; then sed "s|^|$$label: FAIL, |" $$out/failures.txt; fi; \
	    if [ "$$status" != 0 ] && [ ! -s $$out/failures.txt ]; then echo "$$label: FAIL, the session stopped with status $$status (see $$out.log)"; tail -5 $$out.log; fi; \
	    if [ "$$status" = 0 ] && [ ! -f $$out/$(4) ]; then echo "$$label: FAIL, no $(4) (see $$out.log)"; status=1; fi; \
	    if [ "$$status" = 0 ]; then grep -h -m1 ': PASS$$' $$out.log; else any_failed=1; fi;))))
endef

# the hand-off files of both levels must be of the present layouts
HANDOFF_VIEWS_noc_tile = $(addprefix $(HANDOFF_TILE_VIEWS),.v $(foreach mode,$(FLAT_MODES),.$(mode).sdc) \
    $(foreach corner,$(FLAT_CORNERS),_$(corner).spef _$(corner).lib) .lef)
HANDOFF_VIEWS_carnelian_noc = $(addprefix $(HANDOFF)/carnelian_noc,.v $(foreach mode,$(FLAT_MODES),.$(mode).sdc) \
    $(foreach corner,$(FLAT_CORNERS),_$(corner).spef) .lef)
handoff_views_fresh = $(foreach level,noc_tile carnelian_noc,$(call handoff_fresh,$(1),$(level),$(HANDOFF_VIEWS_$(level)));)

# The constraints are loaded in OpenSTA, as an integrator without the project's tools would load them, and every
# warning or error of the load fails. The router's timer also warns there of the constant that shift mode puts on
# the tiles' models, which is no fault of the constraints. The block is loaded with the tiles' Liberty models and
# with their netlists.
HANDOFF_CHECKS := $(CHECKS)/handoff
HANDOFF_SDC_TIMER ?= sta

.PHONY: handoff-sdc-check handoff-sdc-check-selftest
handoff-sdc-check:
	@case=""; any_failed=0; \
	command -v $(HANDOFF_SDC_TIMER) > /dev/null || { echo "hand-off sdc: FAIL, no $(HANDOFF_SDC_TIMER) on the path"; exit 1; }; \
	$(call handoff_views_fresh,hand-off sdc) \
	[ $$any_failed -eq 0 ] || exit 1; \
	$(call handoff_sessions,load,$(HANDOFF_CHECKS)/sdc,$(HANDOFF_SDC_TIMER),failures.txt) \
	if [ $$any_failed -eq 0 ]; then echo "hand-off sdc: PASS, every constraint file loads alone"; else echo "hand-off sdc: FAIL"; exit 1; fi

# Hand-off timing against flat timing, which must be of the present layouts too.
HANDOFF_FLAT_RESULTS_noc_tile = $(foreach check,flat_timing clock_check,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(FLAT)/noc_tile/$(check)/$(mode)_$(corner)/summary.txt)))
HANDOFF_FLAT_RESULTS_carnelian_noc = $(subst /noc_tile/,/carnelian_noc/,$(HANDOFF_FLAT_RESULTS_noc_tile))
HANDOFF_TIMING_HEADING := level	reading	mode	corner	figure	hand-off	flat	difference	flat allowed	verdict	from	to

.PHONY: handoff-timing handoff-timing-selftest
handoff-timing:
	@case=""; any_failed=0; \
	$(call handoff_views_fresh,hand-off timing) \
	$(foreach level,noc_tile carnelian_noc,$(call handoff_fresh,hand-off timing,$(level),$(HANDOFF_FLAT_RESULTS_$(level)));) \
	$(call handoff_fresh,hand-off timing,noc_tile,$(HANDOFF_FLAT_RESULTS_carnelian_noc)); \
	[ $$any_failed -eq 0 ] || { echo "hand-off timing: FAIL, run make handoff flat-timing clock-check first"; exit 1; }; \
	$(call handoff_sessions,timing,$(FLAT)/handoff_timing,$(OPENROAD_EXE),comparison.txt) \
	echo; ( echo "$(HANDOFF_TIMING_HEADING)"; \
	$(foreach level,noc_tile carnelian_noc,$(foreach reading,$(HANDOFF_READINGS_$(level)),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    sed "s|^|$(level)\t$(reading)\t$(mode)\t$(corner)\t|" $(FLAT)/handoff_timing/$(level)/$(reading)_$(mode)_$(corner)/comparison.txt 2>/dev/null;)))) \
	) | column -t -s "$$(printf '\t')"; \
	if [ $$any_failed -eq 0 ]; then echo "hand-off timing: PASS"; else echo "hand-off timing: FAIL"; exit 1; fi

# Every pin of each level's abstract must lie on the edge and layer, and at the offset, that the committed pin
# order tables give. The tables print offsets to 0.001 um, one database unit, and a pin's centre may fall on half
# a unit, so 0.001 um is allowed.
HANDOFF_LEF_TOLERANCE := 0.001
HANDOFF_LEF_noc_tile = $(HANDOFF_TILE_VIEWS).lef
HANDOFF_LEF_carnelian_noc = $(HANDOFF)/carnelian_noc.lef
handoff_lef = tclsh scripts/lef_pins.tcl $(HANDOFF_LEF_$(1)) $(PIN_ORDER_DOC)/$(1)_%s.txt $(HANDOFF_LEF_TOLERANCE)

.PHONY: handoff-lef-check handoff-lef-check-selftest
handoff-lef-check:
	@any_failed=0; \
	$(foreach level,noc_tile carnelian_noc,$(call handoff_fresh,hand-off lef,$(level),$(HANDOFF_LEF_$(level)));) \
	[ $$any_failed -eq 0 ] || exit 1; \
	$(foreach level,noc_tile carnelian_noc,$(call handoff_lef,$(level)) "" || any_failed=1;) \
	if [ $$any_failed -eq 0 ]; then echo "hand-off lef: PASS"; else echo "hand-off lef: FAIL"; exit 1; fi

# Each case edits the inputs of one session, and the check must fail on it with the expected line, which the
# unedited session does not print. A case's name gives the check and the level (tile or block). Constraints
# cases load func at the slow corner, the block with the tiles' models; timing cases read the netlists at the
# same mode and corner.
HANDOFF_CASES = $(basename $(notdir $(wildcard tests/cases/handoff/$(1)_*.tcl)))
handoff_case_level = $$(case $$name in *_block_*) echo carnelian_noc;; *) echo noc_tile;; esac)

# $(1) check, $(2) step, $(3) timer, $(4) reading of the block
define handoff_selftest
	@passed=0; failed=0; root=$(HANDOFF_CHECKS)/selftest/$(1); rm -rf $$root; mkdir -p $$root; \
	for name in $(call HANDOFF_CASES,$(1)); do \
	    level=$(handoff_case_level); expected=$$(cat tests/cases/handoff/$$name.expect); \
	    for case in "" tests/cases/handoff/$$name.tcl; do \
	        if [ -z "$$case" ]; then folder=$$root/unedited_$$level; [ ! -d $$folder ] || continue; else folder=$$root/$$name; fi; \
	        if [ $$level = carnelian_noc ]; then \
	            $(call handoff_session,$(2),carnelian_noc,$(4),func,slow,$$folder,$(3)) \
	        else \
	            $(call handoff_session,$(2),noc_tile,netlist,func,slow,$$folder,$(3)) \
	        fi; \
	        wait || true; \
	        cat $$folder/*/*.log $$folder/*/*/failures.txt > $$folder.lines 2>/dev/null || true; \
	    done; \
	    status=$$(cat $$root/$$name/$$level/*.status 2>/dev/null || echo unknown); \
	    if grep -qF -- "$$expected" $$root/unedited_$$level.lines; then \
	        echo "selftest $$name: FAIL, the unedited session already gives '$$expected'"; failed=$$((failed + 1)); \
	    elif [ "$$status" != 1 ]; then \
	        echo "selftest $$name: FAIL, the check exited $$status, not 1"; failed=$$((failed + 1)); \
	    elif ! grep -qF -- "$$expected" $$root/$$name.lines; then \
	        echo "selftest $$name: FAIL, no line with '$$expected'"; failed=$$((failed + 1)); \
	    else \
	        echo "selftest $$name: the check fails as expected: $$(grep -F -m1 -- "$$expected" $$root/$$name.lines)"; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "hand-off $(1) selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

handoff-sdc-check-selftest:
	$(call handoff_selftest,sdc,load,$(HANDOFF_SDC_TIMER),liberty)

handoff-timing-selftest:
	$(call handoff_selftest,timing,timing,$(OPENROAD_EXE),netlist)

# The same for the abstract check, whose cases edit the text of the block's abstract or of its tables.
handoff-lef-check-selftest:
	@passed=0; failed=0; root=$(HANDOFF_CHECKS)/selftest/lef; rm -rf $$root; mkdir -p $$root; \
	$(call handoff_lef,carnelian_noc) "" > $$root/unedited.lines 2>&1 || true; \
	for name in $(call HANDOFF_CASES,lef); do \
	    expected=$$(cat tests/cases/handoff/$$name.expect); status=0; \
	    $(call handoff_lef,carnelian_noc) tests/cases/handoff/$$name.tcl > $$root/$$name.lines 2>&1 || status=$$?; \
	    if grep -qF -- "$$expected" $$root/unedited.lines; then \
	        echo "selftest $$name: FAIL, the unedited check already gives '$$expected'"; failed=$$((failed + 1)); \
	    elif [ $$status -ne 1 ]; then \
	        echo "selftest $$name: FAIL, the check exited $$status, not 1"; failed=$$((failed + 1)); \
	    elif ! grep -qF -- "$$expected" $$root/$$name.lines; then \
	        echo "selftest $$name: FAIL, no line with '$$expected'"; failed=$$((failed + 1)); \
	    else \
	        echo "selftest $$name: the check fails as expected: $$(grep -F -m1 -- "$$expected" $$root/$$name.lines)"; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "hand-off lef selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: handoff-selftest
handoff-selftest:
	@status=0; \
	for target in handoff-sdc-check-selftest handoff-timing-selftest handoff-lef-check-selftest; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
