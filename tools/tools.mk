SYNTH_TOOL = gatesyn
PNR_TOOL = /usr/local/bin/laypnr

# synthesis: the script reads its inputs from the environment. The 143 MHz grade builds at high effort, which
# met its clock by the synthesis estimate where the default effort missed it by 0.03 ns
SYNTH_OPTIONS =
SYNTH_OPTIONS_g143 = -effort high
synth_command = DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
  SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) tools/synth.tcl

# layout: the stock flow and our own scripts run on the place-and-route tool
orfs_tools = OPENROAD_EXE=$(PNR_TOOL) PNR_TOOL=laypnr
pnr_command = $(PNR_TOOL) -exit -no_splash

# simulation: four states, and the kit's models without their timing
SIM_TOOL = poppy
sim_run = $(SIM_TOOL) sim --threads 4 -nospecify --top $(1)

# equivalence: the placed netlist, with scan flops swapped and chains stitched, against the RTL
EQ_DIR = $(FLOW_BUILD)/eqcheck
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with its
# inputs one below. Its budget is wall time: 300 s left 35 points of the grade's proof against revision 3
# undecided (exit 2) while two sign-off runs of 7 cores shared the machine (signoff-10), where signoff-8 and
# signoff-9 had proved it within 300 s. A final netlist against its own RTL takes about 20 s, so the budget
# only bounds a proof that would not end
EQ_BUDGET_S = 1800
.PHONY: eqcheck
EQ_ODB = $(RESULTS)/3_place.odb
eqcheck: $(EQ_ODB) $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	ODB=$(EQ_ODB) NETLIST=$(EQ_DIR)/in/$(DESIGN).v $(pnr_command) flow/scan_free_netlist.tcl \
	  > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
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
	  "threads: 4" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -3 eqcheck.out; exit 1)
	grep -o "Verdict: .*" $(EQ_DIR)/eqcheck.out

# equivalence of a synthesized netlist, before scan, with an RTL (EQ_REF_FILES, by default its own): a quick
# proof of an RTL change that keeps every register, before the layout
.PHONY: eqcheck-synth
EQ_REF_FILES ?= $(RTL_FILES)
EQ_SYNTH_DIR = $(FLOW_BUILD)/eqcheck_synth
eqcheck-synth: $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(EQ_SYNTH_DIR)
	mkdir -p $(EQ_SYNTH_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) \
	  --findings $(EQ_SYNTH_DIR)/in/findings.txt -o $(EQ_SYNTH_DIR)/in/ref.v $(EQ_REF_FILES) > $(EQ_SYNTH_DIR)/ref.log 2>&1
	cp $(SYNTH_DIR)/$(DESIGN).v $(EQ_SYNTH_DIR)/in/$(DESIGN).v
	cp -r $(SYNTH_DIR)/stages $(EQ_SYNTH_DIR)/in/stages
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
	  "threads: 4" \
	  "budget_wall_s: $(EQ_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_SYNTH_DIR)/job.yaml
	cd $$(realpath $(EQ_SYNTH_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -3 eqcheck.out; exit 1)
	grep -o "Verdict: .*" $(EQ_SYNTH_DIR)/eqcheck.out
