# functional ECOs on the routed netlist-freeze database: start check, patch, layout, GDS and cell count
ECO_BASE ?= $(RESULTS)
ECO_SUMS ?= flow/eco/freeze.sha256
ECO_HOME ?= build
ECO_SRC_HOME ?= build
ECO_LIMIT = 400
# one-gate corrections of an endpoint rest on simulation where it has over 16 sources, and the equivalence
# check proves them; left empty, whole cones are copied
ECO_PATCH_OPTIONS = --rectify
# touched ends are repaired up to these slacks at global route, which read 0.18 ns above sign-off's on a
# patched read path
ECO_SETUP_MARGIN = 0.2
ECO_HOLD_MARGIN = 0.03
# how far from its place a new gate takes a spare, in um
ECO_SPARE_REACH = 60
ECO_REVISIONS = eco1 eco2
eco_each = $(foreach revision,$(ECO_REVISIONS),$(ECO_HOME)/$(revision)/$(1))
ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
ECO_RESULTS = results/ihp-sg13g2/$(DESIGN)/base
eco_orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(ECO_HOME)/$(1)/orfs) $(orfs_tools)
eco_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# each step notes its wall time
eco_step = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(($$(date +%s) - start)) s" >> $(ECO_HOME)/$*/times.txt; exit $$status

.PHONY: $(ECO_REVISIONS) eco-sums eco-start-case eco-count-case FORCE

$(ECO_REVISIONS):
	mkdir -p $(ECO_HOME)/$@
	rm -f $(ECO_HOME)/$@/times.txt
ifeq ($(ECO_SRC_HOME),build)
	$(MAKE) --no-print-directory $@-src
endif
	$(MAKE) --no-print-directory $(ECO_HOME)/$@/cells.txt
	cat $(ECO_HOME)/$@/times.txt

# the sums are written once, at netlist freeze, from the database that the committed files rebuild
eco-sums:
	python3 scripts/freeze_sums.py write $(ECO_SUMS) $(ECO_BASE)

$(call eco_each,start.txt): $(ECO_HOME)/%/start.txt: FORCE
	mkdir -p $(dir $@)
	$(call eco_step,start,python3 scripts/freeze_sums.py check $(ECO_SUMS) $(ECO_BASE) > $@.new || (cat $@.new; exit 1))
	mv $@.new $@

# the revision's synthesis, flattened so that its names follow the layout's
$(call eco_each,synth/tsa_flat.v) $(ECO_HOME)/eco3/synth/tsa_flat.v: $(ECO_HOME)/%/synth/tsa_flat.v: $(ECO_HOME)/%/start.txt $(ECO_SRC_HOME)/%/design.json tools/synth.tcl $(FLOW_SDC)
	mkdir -p $(dir $@)
	$(if $(eco_synth),,$(error the ECO synthesis command eco_synth is not defined))
	$(call eco_step,synthesis,$(call eco_synth,$(dir $@),$(call eco_files,$(ECO_SRC_HOME)/$*/design.json)) \
	  > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1))
	PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) NETLIST=$(dir $@)$(DESIGN).v FLAT_NETLIST=$@ \
	  $(pnr_command) flow/eco/flat_netlist.tcl > $(dir $@)flat.log 2>&1

$(call eco_each,patch/edits.txt): $(ECO_HOME)/%/patch/edits.txt: $(ECO_HOME)/%/synth/tsa_flat.v scripts/eco_patch.py
	mkdir -p $(dir $@)
	$(call eco_step,patch,python3 scripts/eco_patch.py $(ECO_PATCH_OPTIONS) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --start $(ECO_BASE)/6_final.v --revision $< --prefix $* --ignore-port 'scan_out*' \
	  --output $@ --summary $(dir $@)summary.txt)

$(call eco_each,layout/eco.odb): $(ECO_HOME)/%/layout/eco.odb: $(ECO_HOME)/%/patch/edits.txt flow/eco/apply.tcl flow/eco/chains.tcl
	mkdir -p $(dir $@)
	$(call eco_step,layout,PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(ECO_BASE)/6_final.odb TSA_FLOW_SDC=$(FLOW_SDC) \
	  EDITS=$< ECO_PREFIX=$* ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_OUT=$(dir $@) ECO_ODB=$@ REPORTS_DIR=$(dir $@) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(pnr_command) flow/eco/apply.tcl > $(dir $@)apply.log 2>&1 || (tail -20 $(dir $@)apply.log; exit 1))
	grep "^eco" $(dir $@)apply.log

# the base's final stage: report, DEF and the GDS merge with the memories
$(call eco_each,$(DESIGN).def): $(ECO_HOME)/%/$(DESIGN).def: $(ECO_HOME)/%/layout/eco.odb
	rm -rf $(ECO_HOME)/$*/orfs
	mkdir -p $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)
	cp $< $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.sdc
	$(call eco_step,final,$(call eco_orfs,$*) do-6_report do-gds > $(ECO_HOME)/$*/final.log 2>&1 \
	  || (tail -20 $(ECO_HOME)/$*/final.log; exit 1))
	$(call to_def,$(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.odb,$@)
	cp $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.gds $(ECO_HOME)/$*/$(DESIGN).gds

$(call eco_each,cells.txt): $(ECO_HOME)/%/cells.txt: $(ECO_HOME)/%/$(DESIGN).def scripts/eco_cells.py
	$(call eco_step,count,python3 scripts/eco_cells.py --limit $(ECO_LIMIT) --list $(ECO_HOME)/$*/cells_list.txt \
	  $(ECO_BASE)/6_final.def $< > $@.new || (cat $@.new; exit 1))
	mv $@.new $@
	cat $@

# revision 3, metal only: revision 2's routed database is the start, and the patch goes onto its spare cells
ECO3_BASE = $(ECO_HOME)/eco2/orfs/$(ECO_RESULTS)
ECO3_SUMS = flow/eco/eco2.sha256
# an endpoint that revision 2's synthesis already gives needs no change on a layout proved equal to it
ECO3_PATCH_OPTIONS = --rectify --rectify-inside --reference $(ECO_HOME)/eco2/synth/tsa_flat.v
ECO3_NO_CHANGE = cells added 0, moved 0, removed 0, resized 0; fill and tap cells added 0, removed 0

.PHONY: eco3 eco3-sums eco3-count-case
eco3:
	mkdir -p $(ECO_HOME)/$@
	rm -f $(ECO_HOME)/$@/times.txt
ifeq ($(ECO_SRC_HOME),build)
	$(MAKE) --no-print-directory $@-src
endif
	$(MAKE) --no-print-directory $(ECO_HOME)/$@/cells.txt
	cat $(ECO_HOME)/$@/times.txt

# written once, from revision 2's hand-off database
eco3-sums:
	python3 scripts/freeze_sums.py write $(ECO3_SUMS) $(ECO3_BASE)

$(ECO_HOME)/eco3/start.txt: $(ECO_HOME)/%/start.txt: FORCE
	mkdir -p $(dir $@)
	$(call eco_step,start,python3 scripts/freeze_sums.py check $(ECO3_SUMS) $(ECO3_BASE) > $@.new || (cat $@.new; exit 1))
	mv $@.new $@

$(ECO_HOME)/eco3/patch/edits.txt: $(ECO_HOME)/%/patch/edits.txt: $(ECO_HOME)/%/synth/tsa_flat.v scripts/eco_patch.py
	mkdir -p $(dir $@)
	$(call eco_step,patch,python3 scripts/eco_patch.py $(ECO3_PATCH_OPTIONS) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --start $(ECO3_BASE)/6_final.v --revision $< --prefix $* --ignore-port 'scan_out*' \
	  --output $@ --summary $(dir $@)summary.txt)

$(ECO_HOME)/eco3/patch/spare_edits.txt: $(ECO_HOME)/%/patch/spare_edits.txt: $(ECO_HOME)/%/patch/edits.txt scripts/eco_spare_map.py
	$(call eco_step,spares,python3 scripts/eco_spare_map.py $(addprefix --liberty ,$(ECO_LIBS)) \
	  --netlist $(ECO3_BASE)/6_final.v --def $(ECO3_BASE)/6_final.def --edits $< --output $@ \
	  --record $(ECO_HOME)/$*/spare_map.txt)

$(ECO_HOME)/eco3/layout/eco.odb: $(ECO_HOME)/%/layout/eco.odb: $(ECO_HOME)/%/patch/spare_edits.txt flow/eco/apply_metal.tcl \
  flow/eco/chains.tcl
	mkdir -p $(dir $@)
	$(call eco_step,layout,PLATFORM_DIR=$(PLATFORM_DIR) START_ODB=$(ECO3_BASE)/6_final.odb TSA_FLOW_SDC=$(FLOW_SDC) \
	  EDITS=$< ECO_PREFIX=$* ECO_OUT=$(dir $@) ECO_ODB=$@ REPORTS_DIR=$(dir $@) \
	  $(pnr_command) flow/eco/apply_metal.tcl > $(dir $@)apply.log 2>&1 || (tail -20 $(dir $@)apply.log; exit 1))
	grep "^eco" $(dir $@)apply.log

$(ECO_HOME)/eco3/$(DESIGN).def: $(ECO_HOME)/%/$(DESIGN).def: $(ECO_HOME)/%/layout/eco.odb
	rm -rf $(ECO_HOME)/$*/orfs
	mkdir -p $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)
	cp $< $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO3_BASE)/6_final.sdc $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO3_BASE)/6_final.sdc $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.sdc
	$(call eco_step,final,$(call eco_orfs,$*) do-6_report do-gds > $(ECO_HOME)/$*/final.log 2>&1 \
	  || (tail -20 $(ECO_HOME)/$*/final.log; exit 1))
	$(call to_def,$(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.odb,$@)
	cp $(ECO_HOME)/$*/orfs/$(ECO_RESULTS)/6_final.gds $(ECO_HOME)/$*/$(DESIGN).gds

# a metal-only change adds, moves, removes and resizes no cell, and leaves fill and taps as they are
$(ECO_HOME)/eco3/cells.txt: $(ECO_HOME)/%/cells.txt: $(ECO_HOME)/%/$(DESIGN).def scripts/eco_cells.py
	$(call eco_step,count,python3 scripts/eco_cells.py --limit 0 --list $(ECO_HOME)/$*/cells_list.txt \
	  $(ECO3_BASE)/6_final.def $< > $@.new && grep -qF "$(ECO3_NO_CHANGE)" $@.new || (cat $@.new; exit 1))
	mv $@.new $@
	cat $@

# one moved cell must fail the metal-only count, and revision 2's own DEF must pass it
eco3-count-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/moved_cells.py $(ECO3_BASE)/6_final.def 1 $(CASES_DIR)/moved_cell.def
	! (python3 scripts/eco_cells.py --limit 0 $(ECO3_BASE)/6_final.def $(CASES_DIR)/moved_cell.def \
	  > $(CASES_DIR)/moved_cell.log && grep -qF "$(ECO3_NO_CHANGE)" $(CASES_DIR)/moved_cell.log)
	grep "FAIL  1 cells" $(CASES_DIR)/moved_cell.log
	python3 scripts/eco_cells.py --limit 0 $(ECO3_BASE)/6_final.def $(ECO3_BASE)/6_final.def | grep -F "$(ECO3_NO_CHANGE)"

# a database with one changed file must fail the start check, and a rewritten GDS date must not
eco-start-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/freeze_files.py $(CASES_DIR)/freeze 1
	python3 scripts/freeze_sums.py write $(CASES_DIR)/freeze.sha256 $(CASES_DIR)/freeze
	python3 tests/cases/freeze_files.py $(CASES_DIR)/freeze 2
	python3 scripts/freeze_sums.py check $(CASES_DIR)/freeze.sha256 $(CASES_DIR)/freeze
	python3 tests/cases/freeze_files.py $(CASES_DIR)/freeze 2 6_final.v
	! python3 scripts/freeze_sums.py check $(CASES_DIR)/freeze.sha256 $(CASES_DIR)/freeze > $(CASES_DIR)/freeze.log
	grep "FAIL  6_final.v" $(CASES_DIR)/freeze.log

# 401 moved cells must fail the count and 400 must pass
eco-count-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/moved_cells.py $(ECO_BASE)/6_final.def 401 $(CASES_DIR)/moved_cells.def
	! python3 scripts/eco_cells.py --limit $(ECO_LIMIT) $(ECO_BASE)/6_final.def $(CASES_DIR)/moved_cells.def \
	  > $(CASES_DIR)/moved_cells.log
	grep "FAIL  401 cells" $(CASES_DIR)/moved_cells.log
	python3 tests/cases/moved_cells.py $(ECO_BASE)/6_final.def 400 $(CASES_DIR)/moved_cells.def
	python3 scripts/eco_cells.py --limit $(ECO_LIMIT) $(ECO_BASE)/6_final.def $(CASES_DIR)/moved_cells.def

FORCE:

-include tools/eco.mk
