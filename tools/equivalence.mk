# equivalence of the tile's routed netlist, scan chains stitched, with its RTL
# eqcheck refuses paths through the build link and inputs in its own folder:
# it runs in the real folder, with its inputs one folder below.
NOC_TILE_EQUIVALENCE = $(realpath $(NOC_TILE_BUILD))/equivalence
NOC_TILE_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: noc_tile-equivalence
noc_tile-equivalence: noc_tile-final
	rm -rf $(NOC_TILE_EQUIVALENCE)
	mkdir -p $(NOC_TILE_EQUIVALENCE)/inputs
	$(EQUIVALENCE_REFERENCE) --top noc_tile --lib $(NOC_TILE_LIBERTY) --remove-port scan_out \
	    --findings $(NOC_TILE_EQUIVALENCE)/inputs/reference.findings \
	    -o $(NOC_TILE_EQUIVALENCE)/inputs/reference.v $(NOC_TILE_RTL) > $(NOC_TILE_EQUIVALENCE)/reference.log 2>&1 \
	    || (tail -20 $(NOC_TILE_EQUIVALENCE)/reference.log; exit 1)
	$(PYTHON_EXE) tools/remove_port.py scan_out $(NOC_TILE_RESULTS)/6_final.v $(NOC_TILE_EQUIVALENCE)/inputs/netlist.v
	cp -r $(NOC_TILE_BUILD)/synth/stages $(NOC_TILE_EQUIVALENCE)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'noc_tile'" \
	    "verilog_design2_top: 'noc_tile'" \
	    "liberty_files: ['$(NOC_TILE_LIBERTY)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['net_clk', 'ingress_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['inputs/stages']" \
	    "threads: 8" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'equivalence.log'" > $(NOC_TILE_EQUIVALENCE)/job.yaml
	cd $(NOC_TILE_EQUIVALENCE) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "equivalence exit $$status"; exit $$status

# equivalence of the block's routed netlist, scan chains stitched, with its RTL
# The tiles are proved by noc_tile-equivalence and the SRAMs have no logic model, so both are black boxes in
# the reference and the netlist alike, and are compared at their pins.
CARNELIAN_EQUIVALENCE = $(realpath $(CARNELIAN_BUILD))/equivalence
CARNELIAN_EQUIVALENCE_SELFTEST = $(realpath $(CARNELIAN_BUILD))/equivalence-selftest
CARNELIAN_LIBERTY = $(NOC_TILE_LIBERTY)
CARNELIAN_BOXES = noc_tile $(SRAM_NAME)

# the kit's model of the SRAM gives the box its pins, and its body is not read
CARNELIAN_SRAM_MODEL = $(SRAM_VIEWS)/verilog/$(SRAM_NAME).v

# reference and job in $(1), whose inputs/netlist.v is in place
# The synthesis stages are not given as hints, because they hold the SRAM as a library cell that the job does
# not know, and the checker leaves them out.
# scan_en is held at 0 because it switches every scan flop to its chain input, which the RTL does not have.
# scan_mode stays free: the RTL and the netlist both use it in the reset synchronizers, and the layout adds no
# load to it.
define carnelian_equivalence_job
	$(EQUIVALENCE_REFERENCE) --top carnelian_noc --lib $(CARNELIAN_LIBERTY) \
	    $(addprefix --blackbox ,$(CARNELIAN_BOXES)) --remove-port scan_out \
	    --findings $(1)/inputs/reference.findings \
	    -o $(1)/inputs/reference.v $(CARNELIAN_RTL) $(CARNELIAN_SRAM_MODEL) > $(1)/reference.log 2>&1 \
	    || (tail -20 $(1)/reference.log; exit 1)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'carnelian_noc'" \
	    "verilog_design2_top: 'carnelian_noc'" \
	    "liberty_files: ['$(CARNELIAN_LIBERTY)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['net_clk', 'cluster_nw_clk', 'cluster_ne_clk', 'cluster_se_clk', 'cluster_sw_clk', 'cfg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: 6" \
	    "budget_wall_s: 3600" \
	    "report_json: 'report.json'" \
	    "log_file: 'equivalence.log'" > $(1)/job.yaml
endef

.PHONY: carnelian_noc-equivalence carnelian_noc-equivalence-selftest
# The routed netlist is that of the block's flow or of an ECO on it, whichever built the block last, so the check
# builds neither and fails without one.
carnelian_noc-equivalence:
	rm -rf $(CARNELIAN_EQUIVALENCE)
	mkdir -p $(CARNELIAN_EQUIVALENCE)/inputs
	$(PYTHON_EXE) tools/remove_port.py scan_out $(CARNELIAN_RESULTS)/6_final.v $(CARNELIAN_EQUIVALENCE)/inputs/netlist.v
	$(call carnelian_equivalence_job,$(CARNELIAN_EQUIVALENCE))
	status=0; cd $(CARNELIAN_EQUIVALENCE) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -5 $(CARNELIAN_EQUIVALENCE)/run.log; echo "equivalence exit $$status"; \
	    [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' $(CARNELIAN_EQUIVALENCE)/run.log

# one gate of a copy of the routed netlist changes its function, and the check must find the difference
carnelian_noc-equivalence-selftest:
	rm -rf $(CARNELIAN_EQUIVALENCE_SELFTEST)
	mkdir -p $(CARNELIAN_EQUIVALENCE_SELFTEST)/inputs
	$(PYTHON_EXE) tests/cases/equivalence/and_to_or.py $(CARNELIAN_RESULTS)/6_final.v $(CARNELIAN_EQUIVALENCE_SELFTEST)/inputs/changed.v
	$(PYTHON_EXE) tools/remove_port.py scan_out $(CARNELIAN_EQUIVALENCE_SELFTEST)/inputs/changed.v $(CARNELIAN_EQUIVALENCE_SELFTEST)/inputs/netlist.v
	$(call carnelian_equivalence_job,$(CARNELIAN_EQUIVALENCE_SELFTEST))
	status=0; cd $(CARNELIAN_EQUIVALENCE_SELFTEST) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	    tail -5 $(CARNELIAN_EQUIVALENCE_SELFTEST)/run.log; echo "equivalence exit $$status"; \
	    if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(CARNELIAN_EQUIVALENCE_SELFTEST)/run.log; then \
	        echo "equivalence selftest: the changed gate is found, as expected"; \
	    else \
	        echo "equivalence selftest: FAIL, the check did not report the netlist as not equivalent"; exit 1; \
	    fi
