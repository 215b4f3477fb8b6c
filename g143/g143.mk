# the 143 MHz speed grade: revision 3's function, its own RTL patch, constraints, floorplan and clock plan, run
# through the base's flow rules in build/g143
G143_HOME = build/g143
G143_VARS = FLOW_BUILD=$(G143_HOME) FLOW_CONFIG=flow/g143/config.mk FLOW_SDC=constraints/tsa_143_flow.sdc \
  FUNC_SDC="constraints/tsa_143_func.sdc constraints/tsa_143_leads.tcl" DESIGN_JSON=$(G143_HOME)/design.json \
  FLOW_SCRIPTS=flow/config.mk FLOW_SCRIPTS_place="flow/g143/pins.tcl flow/g143/place_post.tcl flow/g143/resize_post.tcl handoff/pin_order.txt" \
  FLOW_SCRIPTS_cts="flow/g143/cts_pre.tcl flow/g143/cts_post.tcl" FLOW_SCRIPTS_grt=flow/g143/route_layers.tcl FLOW_SCRIPTS_route=flow/g143/timing_eco.tcl \
  SYNTH_OPTIONS="$(SYNTH_OPTIONS_g143)"

.PHONY: g143 g143-src g143-early g143-own-checks g143-rev3-eqcheck g143-sums signoff-g143
.PHONY: $(addprefix g143-,synth floorplan place cts route final eqcheck picture check-floorplan)

g143-src:
	bash g143/apply.sh

$(addprefix g143-,synth floorplan place cts route final eqcheck picture check-floorplan): g143-src
	$(MAKE) --no-print-directory $(@:g143-%=%) $(G143_VARS)

g143: g143-final

g143-early: g143-place
	signoff run signoff/tsa_143.toml --early $(G143_HOME)/place/$(DESIGN).def --out $(SIGNOFF_HOME)/tsa_143.early

# the grade's own checks, with the tree targets of its clock plan
G143_CHECKS = check-floorplan:floorplan_143 check-scan check-reset-x check-tm2 check-cells check-trees:clock_tree_143 check-spares
G143_TREE_TARGETS = --insertion 3.2 --skew 0.25 --plan constraints/tsa_143_leads.tcl --tolerance 0.15

g143-own-checks: g143-src
	$(MAKE) --no-print-directory own-checks $(G143_VARS) OWN_CHECKS="$(G143_CHECKS)" CHECK_LOGS=$(G143_HOME) \
	  SIGNOFF_RUN=$(SIGNOFF_HOME)/tsa_143 TREE_TARGETS="$(G143_TREE_TARGETS)" \
	  CELLS_TABLE="Planned size per unit of the 143 MHz grade"

# the grade's final netlist against revision 3's RTL: its RTL changes keep every register, so the grade
# proves equal to the released function as well as to its own RTL
g143-rev3-eqcheck: g143-src
	$(MAKE) --no-print-directory eqcheck $(G143_VARS) EQ_ODB=$(CURDIR)/$(G143_HOME)/orfs/$(ECO_RESULTS)/6_final.odb \
	  EQ_DIR=$(G143_HOME)/eqcheck_rev3 RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(G143_HOME)/rev3/design.json"))["files"]))')"

# the grade's netlist freeze: its final database, DEF, netlist and GDS hold the sums written from the build
# that the committed files make
G143_SUMS = flow/g143/freeze.sha256

g143-sums: g143-final
	python3 scripts/freeze_sums.py check $(G143_SUMS) $(G143_HOME)/orfs/$(ECO_RESULTS)

# the frozen check compares the grade's pins with the base's final layout
signoff-g143: g143-sums final
	signoff run signoff/tsa_143.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_HOME)/tsa_143
	$(MAKE) --no-print-directory g143-own-checks
	$(MAKE) --no-print-directory g143-eqcheck EQ_ODB=$(CURDIR)/$(G143_HOME)/orfs/$(ECO_RESULTS)/6_final.odb \
	  EQ_DIR=$(G143_HOME)/eqcheck_final
	$(MAKE) --no-print-directory g143-rev3-eqcheck
