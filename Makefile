DESIGN = tsa
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# the base's flow; the speed grade runs the same rules with its own build folder, settings, constraints and RTL
FLOW_BUILD = build/flow
FLOW_CONFIG = flow/base/config.mk
FLOW_SDC = constraints/tsa_flow.sdc
FUNC_SDC = constraints/tsa_func.sdc
DESIGN_JSON = design.json
# hook scripts that the variant's settings add to a stage's inputs
FLOW_SCRIPTS = flow/config.mk
FLOW_SCRIPTS_floorplan =
FLOW_SCRIPTS_place = flow/g143/pins.tcl handoff/pin_order.txt
FLOW_SCRIPTS_cts = flow/base/cts_post.tcl
FLOW_SCRIPTS_grt = flow/base/route_layers.tcl
FLOW_SCRIPTS_route =
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SYNTH_DIR = $(FLOW_BUILD)/synth
ORFS_HOME = $(CURDIR)/$(FLOW_BUILD)/orfs
RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN_DEF = $(FLOW_BUILD)/floorplan/$(DESIGN).def
PLACED_DEF = $(FLOW_BUILD)/place/$(DESIGN).def
CASES_DIR = $(FLOW_BUILD)/cases
PLACED_NETLIST = $(FLOW_BUILD)/place/$(DESIGN).v
PLACED_GDS = $(FLOW_BUILD)/place/$(DESIGN).gds
FINAL_GDS = $(FLOW_BUILD)/final/$(DESIGN).gds
PYTHON_EXE ?= python3

# the stock flow writes some results as side files of others, so it runs one job at a time under make -j
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(ORFS_HOME) $(orfs_tools) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
to_def = ODB=$(1) DEF=$(2) $(pnr_command) flow/write_def.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-case early picture cts route final clean
.PHONY: check-scan check-scan-case check-reset-x check-reset-x-case
.PHONY: check-tm2 check-tm2-case check-cells check-cells-case own-checks signoff density
.PHONY: check-trees check-trees-case check-spares check-spares-case check-port-buffers check-port-buffers-case $(addprefix signoff-,eco1 eco2)

# each stage runs again only when the content of its inputs changes: the netlist or database before it, the
# settings and its scripts. The stock flow goes by dates, so a stage's own results are cleared before it runs,
# and a build folder restored under a new checkout neither reuses a stale result nor repeats a current one
KEYS = $(FLOW_BUILD)/keys
input_key = $$(cat $(1) | sha256sum | cut -c1-64)
define keyed
	mkdir -p $(KEYS)
	key=$(call input_key,$(2)); \
	if [ -f $(3) ] && [ "$$key" = "$$(cat $(KEYS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(KEYS)/$(1) && $(4) && echo $$key > $(KEYS)/$(1); \
	fi
endef
# the other results are marked old, so that their dates can't make the stock flow repeat an earlier stage
stage = $(call keyed,$(1),$(2),$(4),rm -f $(3) && $(orfs) $$(for file in $(RESULTS)/*; do echo -o $$file; done) $(1))
STAGE_INPUTS = $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) $(FLOW_SCRIPTS)

synth:
	mkdir -p $(SYNTH_DIR)
	$(call keyed,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(FUNC_SDC),$(SYNTH_DIR)/$(DESIGN).v,\
	  ($(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)))
	cat $(SYNTH_DIR)/cells_by_unit.txt

# the stock flow takes our netlist as its own synthesis result, and make -o keeps it from being remade
FLOORPLAN_SCRIPTS = $(addprefix flow/,outline.tcl scan_cells.tcl floorplan_post.tcl scan_swap.tcl tracks.tcl \
  macro_place.tcl keepout.tcl pdn.tcl)
PLACE_SCRIPTS = $(addprefix flow/,passthru.tcl passthru_release.tcl scan_stitch.tcl scan_trace.tcl pins.tcl \
  resize_post.tcl fanout_trees.tcl spares.tcl street.tcl)

floorplan: synth
	mkdir -p $(RESULTS)
	cmp -s $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v || cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cmp -s $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc || cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call stage,floorplan,$(RESULTS)/1_2_yosys.v $(STAGE_INPUTS) $(FLOORPLAN_SCRIPTS) $(FLOW_SCRIPTS_floorplan),$(RESULTS)/1_synth.* $(RESULTS)/2_*,$(RESULTS)/2_floorplan.odb)
	mkdir -p $(dir $(FLOORPLAN_DEF))
	$(call to_def,$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_DEF))

place: floorplan
	$(call stage,place,$(RESULTS)/2_floorplan.odb $(STAGE_INPUTS) $(PLACE_SCRIPTS) $(FLOW_SCRIPTS_place),$(RESULTS)/3_*,$(RESULTS)/3_place.odb)
	mkdir -p $(dir $(PLACED_DEF))
	$(call to_def,$(RESULTS)/3_place.odb,$(PLACED_DEF))
	ODB=$(RESULTS)/3_place.odb TSA_FLOW_SDC=$(FLOW_SDC) $(pnr_command) flow/place_check.tcl 2>&1 | tee $(FLOW_BUILD)/place/check.log
	grep -q "^place check: pass" $(FLOW_BUILD)/place/check.log

# floorplan and scan targets of the settings, the floorplan and the placed design
# both views are checked, whatever the first finds
check-floorplan: check-floorplan-case
	status=0; DEF=$(FLOORPLAN_DEF) $(pnr_command) scripts/check_floorplan.tcl || status=1; \
	DEF=$(PLACED_DEF) $(pnr_command) scripts/check_floorplan.tcl || status=1; exit $$status

# a floorplan with one memory left unrotated, and one with two chains joined, must fail the check; their
# FAIL lines are shown as the case's, apart from the check's own
check-floorplan-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/unrotated_macro.py $(PLACED_DEF) $(CASES_DIR)/unrotated_macro.def
	! DEF=$(CASES_DIR)/unrotated_macro.def $(pnr_command) scripts/check_floorplan.tcl \
	  > $(CASES_DIR)/unrotated_macro.log 2>&1
	grep -q "FAIL.*orientation" $(CASES_DIR)/unrotated_macro.log && grep "FAIL.*orientation" $(CASES_DIR)/unrotated_macro.log | sed "s/^/case: /"
	python3 tests/cases/joined_chains.py $(PLACED_DEF) $(CASES_DIR)/joined_chains.def
	! DEF=$(CASES_DIR)/joined_chains.def $(pnr_command) scripts/check_floorplan.tcl \
	  > $(CASES_DIR)/joined_chains.log 2>&1
	grep -q "FAIL  clk: .* over the mean" $(CASES_DIR)/joined_chains.log && grep "FAIL  clk: .* over the mean" $(CASES_DIR)/joined_chains.log | sed "s/^/case: /"

# scan shift through every chain
$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	ODB=$< VERILOG=$@ $(pnr_command) scripts/write_netlist.tcl

SCAN_NETLIST = $(PLACED_NETLIST)
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(addprefix $(KIT_MODELS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS = $(addprefix $(KIT_MODELS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
# the spare flops join no chain until an ECO uses them
scan_shift = $(call sim_run,scan_shift_tb) scripts/scan_shift_tb.sv $(1) $(CELL_MODELS) $(SRAM_MODELS) \
  +flops=$$(python3 scripts/scan_flops.py $(1))

check-scan: check-scan-case
	$(call scan_shift,$(SCAN_NETLIST))

# a netlist with one chain cut open must fail
check-scan-case: $(SCAN_NETLIST)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/cut_chain.py $(SCAN_NETLIST) $(CASES_DIR)/cut_chain.v
	! $(call scan_shift,$(CASES_DIR)/cut_chain.v) > $(CASES_DIR)/cut_chain.log 2>&1
	grep "FAIL  chain" $(CASES_DIR)/cut_chain.log

# no unknown control output after reset
reset_x = $(call sim_run,reset_x_tb) scripts/reset_x_tb.sv $(1) tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) \
  $(addprefix -v ,$(CELL_MODELS))

check-reset-x: check-reset-x-case
	$(call reset_x,$(RTL_FILES))

# the event queue's valid flops without their reset must fail
EVENT_QUEUE = $(filter %/tsa_event_queue.sv,$(RTL_FILES))

check-reset-x-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/lost_reset.py $(EVENT_QUEUE) 'entry_valid_q[i]' $(CASES_DIR)/tsa_event_queue.sv
	! $(call reset_x,$(patsubst $(EVENT_QUEUE),$(CASES_DIR)/tsa_event_queue.sv,$(RTL_FILES))) \
	  > $(CASES_DIR)/lost_reset.log 2>&1
	grep "FAIL  evt_valid" $(CASES_DIR)/lost_reset.log

# TopMetal2, on the final layout once there is one
TM2_GDS = $(firstword $(wildcard $(FINAL_GDS)) $(PLACED_GDS))

$(PLACED_GDS): $(PLACED_DEF) scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py $< $@

check-tm2: check-tm2-case $(TM2_GDS)
	$(PYTHON_EXE) scripts/check_tm2.py $(TM2_GDS)

# of five pairs of TopMetal2 lines, exactly two break TM2.bR
check-tm2-case:
	mkdir -p $(CASES_DIR)
	$(PYTHON_EXE) tests/cases/tm2_lines.py $(CASES_DIR)/tm2_lines.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(CASES_DIR)/tm2_lines.gds > $(CASES_DIR)/tm2_lines.log 2>&1
	grep "FAIL  TM2.bR: 2 spaces" $(CASES_DIR)/tm2_lines.log

# synthesized cells against the specification's planned size
SPEC = doc/specification.rst

CELLS_TABLE = Planned size per unit

check-cells: check-cells-case
	python3 scripts/check_cells.py $(SYNTH_DIR)/cells_by_unit.txt $(SPEC) "$(CELLS_TABLE)"

# 6% over the plan in every unit must fail and 3% over must pass
check-cells-case:
	mkdir -p $(CASES_DIR)
	planned=$$(python3 scripts/check_cells.py --total $(SPEC) "$(CELLS_TABLE)"); \
	python3 tests/cases/cell_count.py $(SYNTH_DIR)/cells_by_unit.txt $$((planned * 106 / 100)) $(CASES_DIR)/cells_over.txt && \
	! python3 scripts/check_cells.py $(CASES_DIR)/cells_over.txt $(SPEC) "$(CELLS_TABLE)" && \
	python3 tests/cases/cell_count.py $(SYNTH_DIR)/cells_by_unit.txt $$((planned * 103 / 100)) $(CASES_DIR)/cells_near.txt && \
	python3 scripts/check_cells.py $(CASES_DIR)/cells_near.txt $(SPEC) "$(CELLS_TABLE)"

# the clock, memory, scan enable and reset trees against the specification's targets, on the signed-off
# extraction: the sign-off run's parasitics of the slow corner, its constraints, and an ideal edge at the
# clock ports (no driving cell), one corner a session. $(1) database, $(2) sign-off run, $(3) report folder
tree_report = mkdir -p $(3) && sed '/^set_driving_cell/d' $(FUNC_SDC) > $(3)/tree_func.sdc && \
  $(foreach corner,slow fast,ODB=$(1) SIGNED_SPEF=$(2)/parasitics/$(tree_spef_$(corner)).spef TREE_CORNER=$(corner) \
  TSA_FLOW_SDC=$(3)/tree_func.sdc $(pnr_command) flow/clock_report.tcl > $(3)/tree_$(corner).log 2>&1 &&) true
tree_spef_slow = slow_1p08V_125C
tree_spef_fast = fast_1p32V_m40C
SIGNOFF_HOME = build/signoff

SIGNOFF_RUN = $(SIGNOFF_HOME)/tsa
TREE_TARGETS =

check-trees:
	$(call tree_report,$(RESULTS)/6_final.odb,$(SIGNOFF_RUN),$(FINAL_DIR))
	$(MAKE) --no-print-directory check-trees-case
	python3 scripts/check_trees.py $(TREE_TARGETS) $(FINAL_DIR)/tree_slow.log

# a report with the clk skew at 0.30 ns and a memory lead of 0.80 ns must fail on both
check-trees-case: check-trees-listed-case
	mkdir -p $(CASES_DIR)
	python3 tests/cases/tree_report.py $(FINAL_DIR)/tree_slow.log $(CASES_DIR)/clock.log
	! python3 scripts/check_trees.py $(TREE_TARGETS) $(CASES_DIR)/clock.log > $(CASES_DIR)/trees.log
	grep -q "^FAIL  clk skew: 0.300 ns" $(CASES_DIR)/trees.log
	grep -q "^FAIL  .*u_mem lead: 0.800 ns" $(CASES_DIR)/trees.log

.PHONY: check-trees-report check-trees-listed-case
TREE_REPORT =

check-trees-report:
	python3 scripts/check_trees.py $(TREE_TARGETS) $(TREE_REPORT)

# under the own checks, on the base's targets and a pending row of the case's own, a generated report whose
# misses are the row's open items must stay open, and the same report with one more memory lead over its plan
# must fail
TREES_PENDING = $(CASES_DIR)/trees_pending
trees_verdict = $(MAKE) --no-print-directory own-checks OWN_CHECKS=check-trees-report:clock_tree CHECK_LOGS=$(CASES_DIR) \
  PENDING=$(TREES_PENDING) TREE_TARGETS= TREE_REPORT=$(CASES_DIR)/$(1).log > $(CASES_DIR)/$(1)_verdict.log 2>&1

check-trees-listed-case:
	mkdir -p $(CASES_DIR)
	echo "clock_tree  the listed case's row; open items: u_check/u_check_bank1_hi/u_mem lead, clk skew" \
	  > $(TREES_PENDING)
	memory=$$(python3 tests/cases/unlisted_lead.py $(TREES_PENDING) clock_tree $(CASES_DIR)/trees_listed.log \
	  $(CASES_DIR)/trees_unlisted.log) && \
	$(call trees_verdict,trees_listed) && \
	grep -q "^OPEN  check-trees-report (clock_tree" $(CASES_DIR)/trees_listed_verdict.log && \
	! $(call trees_verdict,trees_unlisted) && \
	grep -q "^FAIL  check-trees-report" $(CASES_DIR)/trees_unlisted_verdict.log && \
	grep -q "^FAIL  $$memory lead: 1.130 ns" $(CASES_DIR)/check-trees-report.log

# the spare cells of the final layout: groups complete, inputs tied, outputs free
check-spares: check-spares-case
	python3 scripts/check_spares.py $(FINAL_DIR)/$(DESIGN).def

# a spare gate's input moved onto a logic net must fail
check-spares-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/spare_untied.py $(FINAL_DIR)/$(DESIGN).def $(CASES_DIR)/spare_untied.def
	! python3 scripts/check_spares.py $(CASES_DIR)/spare_untied.def > $(CASES_DIR)/spares.log
	grep -q "^FAIL  spare_grid_.* is on _" $(CASES_DIR)/spares.log

# every port's first or last cell within 100 um of its pin, on the final layout; inputs that reach no cell are
# the configuration's listed unread inputs
PORT_BUFFER_DEF = $(FINAL_DIR)/$(DESIGN).def
port_buffers = python3 scripts/check_port_buffers.py --unread signoff/tsa_common.toml $(1)

check-port-buffers: check-port-buffers-case
	$(call port_buffers,$(PORT_BUFFER_DEF))

# the input buffer of ts_valid moved to the far corner of the die must fail
check-port-buffers-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/moved_port_buffer.py $(PORT_BUFFER_DEF) $(CASES_DIR)/moved_port_buffer.def
	! $(call port_buffers,$(CASES_DIR)/moved_port_buffer.def) > $(CASES_DIR)/port_buffers.log
	grep "^FAIL  ts_valid: .* um from its pin, limit 100" $(CASES_DIR)/port_buffers.log
	rm -f $(CASES_DIR)/moved_port_buffer.def

# density per layer of the final layout, for the top's fill
density: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/layer_density.py $(FINAL_GDS) | tee $(FINAL_DIR)/density.txt

early: $(PLACED_DEF)
	signoff run signoff/tsa.toml --early $(PLACED_DEF)

picture: $(FLOW_BUILD)/place/$(DESIGN).png

$(FLOW_BUILD)/place/$(DESIGN).png: $(PLACED_DEF)
	DEF=$(PLACED_DEF) PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

CTS_DIR = $(FLOW_BUILD)/cts
CTS_SCRIPTS = flow/memory_clock_detach.tcl flow/clock_gates.tcl flow/cts_post.tcl flow/memory_clock.tcl flow/memory_branches.tcl \
  flow/clock_arrival.tcl flow/scan_trace.tcl

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(STAGE_INPUTS) $(CTS_SCRIPTS) $(FLOW_SCRIPTS_cts),$(RESULTS)/4_*,$(RESULTS)/4_cts.odb)
	mkdir -p $(CTS_DIR)
	$(call to_def,$(RESULTS)/4_cts.odb,$(CTS_DIR)/$(DESIGN).def)
	ODB=$(RESULTS)/4_cts.odb TSA_FLOW_SDC=$(FLOW_SDC) $(pnr_command) flow/clock_report.tcl > $(CTS_DIR)/clock.log 2>&1
	sed -n '/^clock  corner/,$$p' $(CTS_DIR)/clock.log
	DEF=$(CTS_DIR)/$(DESIGN).def PNG=$(CTS_DIR)/congestion.png CONGESTION=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(CTS_DIR)/picture.log 2>&1

ROUTE_DIR = $(FLOW_BUILD)/route

route: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb $(STAGE_INPUTS) flow/route_layers.tcl $(FLOW_SCRIPTS_grt),$(RESULTS)/5_*,$(RESULTS)/5_1_grt.odb)
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(STAGE_INPUTS) flow/route_gate.tcl $(FLOW_SCRIPTS_route),$(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*,$(RESULTS)/5_route.odb)
	mkdir -p $(ROUTE_DIR)
	$(call to_def,$(RESULTS)/5_route.odb,$(ROUTE_DIR)/$(DESIGN).def)

FINAL_DIR = $(FLOW_BUILD)/final

final: route
	$(call stage,finish,$(RESULTS)/5_route.odb $(STAGE_INPUTS),$(RESULTS)/6_*,$(RESULTS)/6_final.gds)
	mkdir -p $(FINAL_DIR)
	$(call to_def,$(RESULTS)/6_final.odb,$(FINAL_DIR)/$(DESIGN).def)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	ODB=$(RESULTS)/6_final.odb SPEF=$(FINAL_DIR)/$(DESIGN).spef TSA_FLOW_SDC=$(FLOW_SDC) $(pnr_command) \
	  flow/clock_report.tcl > $(FINAL_DIR)/clock.log 2>&1
	sed -n '/^clock  corner/,$$p' $(FINAL_DIR)/clock.log
	DEF=$(FINAL_DIR)/$(DESIGN).def PNG=$(FINAL_DIR)/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# the project's own checks. A failing one is open, not failed, only where its key has a row in signoff/pending,
# it ran and printed FAIL lines, and every FAIL line names its item (the words before the first colon) among the
# row's open items, which follow "open items:" and are separated by commas. Any other FAIL line, a Python
# traceback or a usage message fails the check
OWN_CHECKS = check-floorplan check-scan check-reset-x check-tm2 check-cells check-trees:clock_tree check-spares
CHECK_LOGS = build
PENDING = signoff/pending
reported = grep -q "^FAIL  " $(1) && ! grep -q "^Traceback\|^usage: " $(1)
open_items = sed -n "s/^$(1) .*open items: //p" $(PENDING) | sed 's/ *$$//; s/, /\n/g'
unlisted = sed -n 's/^FAIL  //p' $(1) | sed 's/: .*//' | grep -vxF "$$($(call open_items,$(2)))"

own-checks:
	@status=0; \
	for item in $(OWN_CHECKS); do \
	  target=$${item%%:*}; key=$$(echo $$item | sed -n 's/^[^:]*://p'); log=$(CHECK_LOGS)/$$target.log; \
	  if $(MAKE) --no-print-directory $$target > $$log 2>&1; then echo "PASS  $$target"; \
	  elif [ -n "$$key" ] && grep -q "^$$key " $(PENDING) && $(call reported,$$log) && \
	    ! $(call unlisted,$$log,$$key) > /dev/null; then \
	    echo "OPEN  $$target ($$key, listed in $(PENDING))"; \
	  else echo "FAIL  $$target ($$log)"; status=1; fi; \
	done; \
	exit $$status

# a clean checkout to GDS, then the sign-off command and the own checks on the base, on each ECO revision,
# carried onto the base's routed database (revision 3 onto revision 2's), on the 143 MHz grade, on the
# low-power build and on the compact derivative, and the hand-off views of all. make -j2 signoff runs two of the
# seven sign-off runs side by side on SIGNOFF_CORES
# each: on 47 GB three ran out of memory during the kit's extra DRC rules, with the grade's run among them
# (signoff-7); SIGNOFF_FLAGS=--record writes their figures to runs/signoff.csv, and SIGNOFF_FLAGS=--release
# applies the release bars
ECO_SIGNOFF = signoff-eco1 signoff-eco2 signoff-eco3
SIGNOFF_CORES = 4
SIGNOFF_FLAGS =

.PHONY: signoff-base check-grid-case
signoff: signoff-compact signoff-lp signoff-g143 signoff-base $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory handoff

# the sign-off command's rtl check leaves some wide sums to random runs; the final netlist is also proved
# equal to the RTL at its outputs
signoff-base: final
	signoff run signoff/tsa.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_HOME)/tsa
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory eqcheck EQ_ODB=$(RESULTS)/6_final.odb EQ_DIR=$(FLOW_BUILD)/eqcheck_final

# each revision: its build, equivalence, except list, power grid against the base's, scan shift and sign-off.
# Revisions 1 and 2 keep placement and list the cells that they removed or moved; revision 3 changes no cell,
# which its own count holds. Under make -j a revision's build waits for the base's layout, and revision 3's
# for revision 2's
ECO_LISTED = eco1 eco2
eco1 eco2: final
eco3: eco2
$(ECO_SIGNOFF): signoff-%: %
	$(MAKE) --no-print-directory $*-eqcheck
	$(if $(filter $*,$(ECO_LISTED)),$(MAKE) --no-print-directory $*-except-case)
	$(if $(filter $*,$(ECO_LISTED)),python3 scripts/check_except.py signoff/tsa_$*.toml $(ECO_HOME)/$*/cells_list.txt)
	$(MAKE) --no-print-directory check-grid-case GRID_DEF=$(ECO_HOME)/$*/$(DESIGN).def CASES_DIR=$(CASES_DIR)/$*
	python3 scripts/check_grid.py $(ECO_HOME)/$*/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).def
	ODB=$(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.odb VERILOG=$(ECO_HOME)/$*/scan_netlist.v $(pnr_command) \
	  scripts/write_netlist.tcl > $(ECO_HOME)/$*/scan_netlist.log 2>&1
	$(call scan_shift,$(ECO_HOME)/$*/scan_netlist.v) > $(ECO_HOME)/$*/scan_shift.log 2>&1 || \
	  (tail -5 $(ECO_HOME)/$*/scan_shift.log; exit 1)
	signoff run signoff/tsa_$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_HOME)/tsa_$*

# an except list without one of the cells that the patch removed or moved must fail
%-except-case:
	mkdir -p $(CASES_DIR)
	cell=$$(python3 tests/cases/except_dropped.py signoff/tsa_$*.toml $(CASES_DIR)/tsa_$*.toml) && \
	! python3 scripts/check_except.py $(CASES_DIR)/tsa_$*.toml $(ECO_HOME)/$*/cells_list.txt > $(CASES_DIR)/except_$*.log && \
	grep -q "^FAIL  .* cell $$cell is not listed" $(CASES_DIR)/except_$*.log

# a VDD Metal5 strap moved by two tracks, and a VDD via left out, must each fail the grid check
check-grid-case:
	mkdir -p $(CASES_DIR)
	$(foreach change,strap via,python3 tests/cases/grid_moved.py $(GRID_DEF) $(CASES_DIR)/grid_$(change).def $(change) && \
	  ! python3 scripts/check_grid.py $(CASES_DIR)/grid_$(change).def $(FINAL_DIR)/$(DESIGN).def \
	  > $(CASES_DIR)/grid_$(change).log &&) true
	grep "^FAIL  VDD Metal5 stripe .* only in the revision" $(CASES_DIR)/grid_strap.log
	grep "^FAIL  VDD TopVia1 .* only in the base" $(CASES_DIR)/grid_via.log
	rm -f $(CASES_DIR)/grid_strap.def $(CASES_DIR)/grid_via.def

clean:
	rm -rf $(FLOW_BUILD)

include flow/eco/eco.mk

include eco/eco.mk

include flow/handoff.mk

include g143/g143.mk

include lp/lp.mk

# tool commands and the equivalence check, after the paths that they use
include tools/tools.mk
include compact/compact.mk
