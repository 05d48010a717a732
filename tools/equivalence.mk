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
