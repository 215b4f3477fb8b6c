# ECO flow: a revision's synthesis, and the equivalence of its ECO layout with its RTL

# synthesis as make synth runs it, into a folder of its own: $(1) the folder, $(2) the RTL files
eco_synth = DESIGN_NAME=$(DESIGN) RTL_FILES="$(2)" SYNTH_SDC=$(FLOW_SDC) SYNTH_DIR=$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) tools/synth.tcl

# the ECO netlist, scan flops swapped and chains stitched, against the revision's RTL; the revision's
# synthesis stages guide the proof of the copied cones
.PHONY: eco1-eqcheck eco2-eqcheck eco3-eqcheck
ECO_EQ_THREADS = 8
eco3-eqcheck: ECO_EQ_THREADS = 4
eco1-eqcheck eco2-eqcheck eco3-eqcheck: %-eqcheck:
	rm -rf $(ECO_HOME)/$*/eqcheck
	mkdir -p $(ECO_HOME)/$*/eqcheck/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(ECO_HOME)/$*/eqcheck/in/findings.txt -o $(ECO_HOME)/$*/eqcheck/in/ref.v \
	  $(call eco_files,$(ECO_SRC_HOME)/$*/design.json) > $(ECO_HOME)/$*/eqcheck/ref.log 2>&1
	ODB=$(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_HOME)/$*/eqcheck/in/$(DESIGN).v \
	  $(pnr_command) flow/scan_free_netlist.tcl > $(ECO_HOME)/$*/eqcheck/netlist.log 2>&1
	cp -r $(ECO_HOME)/$*/synth/stages $(ECO_HOME)/$*/eqcheck/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(DESIGN).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files:" $(foreach lib,$(EQ_LIBS),"  - '$(lib)'") \
	  "mode: replace" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(ECO_EQ_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(ECO_HOME)/$*/eqcheck/job.yaml
	cd $$(realpath $(ECO_HOME)/$*/eqcheck) && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -3 eqcheck.out; exit 1)
	grep -o "Verdict: .*" $(ECO_HOME)/$*/eqcheck/eqcheck.out
