# the compact derivative: the low-power build's RTL, applied into build/compact, through the base's flow rules
# with its own outline, memory columns, grid and pins
COMPACT_HOME = build/compact
COMPACT_CONFIG = flow/compact/config.mk
COMPACT_VARS = FLOW_BUILD=$(COMPACT_HOME) COMPACT_HOME=$(COMPACT_HOME) FLOW_CONFIG=$(COMPACT_CONFIG) \
  DESIGN_JSON=$(COMPACT_HOME)/design.json FLOW_SCRIPTS="flow/config.mk $(LP_CONFIG) $(COMPACT_CONFIG)" \
  FLOW_SCRIPTS_floorplan="$(COMPACT_SCRIPTS_floorplan)" FLOW_SCRIPTS_place="$(COMPACT_SCRIPTS_place)" \
  FLOW_SCRIPTS_cts="$(LP_SCRIPTS_cts) flow/compact/cts_pre.tcl flow/compact/memory_leads.tcl" \
  FLOW_SCRIPTS_grt=flow/lp/route_layers.tcl FLOW_SCRIPTS_route=flow/compact/tree_eco.tcl \
  FLOORPLAN_PLAN=compact LAYER_PARASITICS_FILE=flow/parasitics.tcl
COMPACT_SCRIPTS_floorplan = flow/compact/macro_place.tcl flow/compact/pdn.tcl flow/parasitics.tcl
COMPACT_SCRIPTS_place = flow/compact/place_pre.tcl flow/compact/wrapper_registers.tcl flow/compact/reset_ports.tcl flow/compact/place_post.tcl flow/compact/pins.tcl flow/lp/detail_place_pre.tcl flow/lp/port_buffers.tcl

.PHONY: compact compact-src compact-early compact-check-floorplan compact-own-checks compact-sums compact-power-sources
.PHONY: check-density signoff-compact compact-power-tables $(addprefix compact-,synth floorplan place cts route final eqcheck picture)

# the low-power build's sources, with the derivative's flow settings named in its design file
compact-src:
	bash lp/apply.sh $(COMPACT_HOME) $(LP_PATCHES)
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["flow"]["config"] = "$(COMPACT_CONFIG)"; json.dump(design, open(path, "w"), indent=2)' \
	  $(COMPACT_HOME)/design.json

$(addprefix compact-,synth floorplan place cts route final eqcheck picture): compact-src
	$(MAKE) --no-print-directory $(@:compact-%=%) $(COMPACT_VARS)

compact: compact-final

compact-early: compact-place
	signoff run signoff/tsa_compact.toml -D compact=$(COMPACT_HOME) --early $(COMPACT_HOME)/place/$(DESIGN).def \
	  --out $(SIGNOFF_HOME)/tsa_compact.early

# the floorplan and scan targets of the derivative's plan, on its floorplan and placed design; a die a tenth
# wider and a memory whose periphery bars get no VDD strap must fail
compact-check-floorplan: compact-place
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_VARS)
	mkdir -p $(COMPACT_HOME)/cases
	python3 tests/cases/wrong_outline.py $(COMPACT_HOME)/place/$(DESIGN).def $(COMPACT_HOME)/cases/wrong_outline.def
	! DEF=$(COMPACT_HOME)/cases/wrong_outline.def FLOORPLAN_PLAN=compact $(pnr_command) scripts/check_floorplan.tcl \
	  > $(COMPACT_HOME)/cases/wrong_outline.log 2>&1
	grep "FAIL  die area .* at most 4,442,400" $(COMPACT_HOME)/cases/wrong_outline.log
	grep "FAIL  die aspect ratio" $(COMPACT_HOME)/cases/wrong_outline.log
	python3 tests/cases/unfed_periphery.py $(COMPACT_HOME)/place/$(DESIGN).def $(COMPACT_HOME)/cases/unfed_periphery.def
	! DEF=$(COMPACT_HOME)/cases/unfed_periphery.def FLOORPLAN_PLAN=compact $(pnr_command) \
	  scripts/check_floorplan.tcl > $(COMPACT_HOME)/cases/unfed_periphery.log 2>&1
	grep "FAIL  a VDD strap over the periphery bars of 11 of 12 memories" $(COMPACT_HOME)/cases/unfed_periphery.log

# cell density of the plan's regions and of 100 um bins on the final layout, against the specification; a plan
# that the layout misses must fail
DENSITY_WEST = channel_lookup=0.12:0.35,channel_section23=0.12:0.35,channel_check0=0.12:0.35
DENSITY_EAST = channel_section01=0.30:0.55,channel_pcr=0.30:0.55,channel_check1=0.30:0.55
DENSITY_PLAN = $(DENSITY_WEST),$(DENSITY_EAST),band_west=0.45:0.70,band_east=0.45:0.70,street=0.05:0.15
density_check = PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_density.py $(1) --plan $(2)

check-density: check-density-listed-case
	mkdir -p $(CASES_DIR)
	! $(call density_check,$(FINAL_DIR)/$(DESIGN).def,street=0.5:0.6) > $(CASES_DIR)/density.log
	grep "^street .*FAIL" $(CASES_DIR)/density.log
	sed '0,/ + PLACED ( [0-9-]* [0-9-]* ) [A-Z0-9]*/s///' $(FINAL_DIR)/$(DESIGN).def > $(CASES_DIR)/unplaced.def
	! $(call density_check,$(CASES_DIR)/unplaced.def,street=0.05:0.15) > $(CASES_DIR)/unplaced.log 2>&1
	grep -q "component without a placement" $(CASES_DIR)/unplaced.log
	$(call density_check,$(FINAL_DIR)/$(DESIGN).def,$(DENSITY_PLAN))

.PHONY: check-density-layout check-density-listed-case
DENSITY_CASE = $(CASES_DIR)/density_listed

check-density-layout:
	python3 scripts/check_density.py $(DENSITY_CASE)/$(DENSITY_LAYOUT).def --lef $(DENSITY_CASE)/cells.lef

# under the own checks and a pending row of the case's own, a generated layout whose bins over 80% are the row's
# open items must stay open, and the same layout with one more bin over 80% must fail
DENSITY_PENDING = $(CASES_DIR)/density_pending
density_verdict = $(MAKE) --no-print-directory own-checks OWN_CHECKS=check-density-layout:density_compact \
  CHECK_LOGS=$(CASES_DIR) PENDING=$(DENSITY_PENDING) DENSITY_LAYOUT=$(1) > $(CASES_DIR)/density_$(1)_verdict.log 2>&1

check-density-listed-case:
	mkdir -p $(CASES_DIR)
	echo "density_compact  the listed case's row; open items: bin 910 111, bin 1210 311, bin 1410 1611" \
	  > $(DENSITY_PENDING)
	bin=$$(python3 tests/cases/unlisted_bin.py $(DENSITY_PENDING) density_compact $(DENSITY_CASE)) && \
	$(call density_verdict,listed) && \
	grep -q "^OPEN  check-density-layout (density_compact" $(CASES_DIR)/density_listed_verdict.log && \
	! $(call density_verdict,unlisted) && \
	grep -q "^FAIL  check-density-layout" $(CASES_DIR)/density_unlisted_verdict.log && \
	grep -q "^FAIL  $$bin: " $(CASES_DIR)/check-density-layout.log

# the derivative's own checks, with the low-power build's tree plan, cells and port buffers
COMPACT_CHECKS = check-floorplan check-scan check-reset-x check-tm2 check-cells check-trees:clock_tree_compact \
  check-spares check-port-buffers check-density:density_compact
COMPACT_TREE_TARGETS = --insertion 2.3 --skew 0.25 --lead 0.9 1.1

compact-own-checks: compact-src
	$(MAKE) --no-print-directory own-checks $(COMPACT_VARS) OWN_CHECKS="$(COMPACT_CHECKS)" CHECK_LOGS=$(COMPACT_HOME) \
	  SIGNOFF_RUN=$(SIGNOFF_HOME)/tsa_compact TREE_TARGETS="$(COMPACT_TREE_TARGETS)" \
	  CELLS_TABLE="Planned size per unit of the low-power build"

# supply sources of the IR analysis where the top's TopMetal2 straps cross the derivative's TopMetal1 straps,
# from its final DEF, against the committed copy
COMPACT_POWER = signoff/tsa_compact.power.toml
compact-power-sources: compact-final
	python3 scripts/power_sources.py $(COMPACT_HOME)/final/$(DESIGN).def $(COMPACT_HOME)/power.toml
	cmp $(COMPACT_HOME)/power.toml $(COMPACT_POWER)

# the derivative's netlist freeze: its final database, DEF, netlist and GDS hold the sums written from the
# build that the committed files make
COMPACT_SUMS = flow/compact/freeze.sha256

compact-sums: compact-final
	python3 scripts/freeze_sums.py check $(COMPACT_SUMS) $(COMPACT_HOME)/orfs/$(ECO_RESULTS)

signoff-compact: compact-sums compact-power-sources
	signoff run signoff/tsa_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_HOME)/tsa_compact
	$(MAKE) --no-print-directory compact-own-checks
	$(MAKE) --no-print-directory compact-eqcheck EQ_ODB=$(CURDIR)/$(COMPACT_HOME)/orfs/$(ECO_RESULTS)/6_final.odb \
	  EQ_DIR=$(COMPACT_HOME)/eqcheck_final

# where the derivative's power goes, from its sign-off run, for the specification's chapter
compact-power-tables:
	python3 scripts/power_breakdown.py $(SIGNOFF_HOME)/tsa_compact $(COMPACT_HOME)/final/$(DESIGN).def \
	  --liberty $(PLATFORM_DIR)/lib --label "$(POWER_LABEL)" --out doc/power_compact.rst
