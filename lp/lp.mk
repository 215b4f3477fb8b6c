# the low-power build: revision 3's function at the base's clock, its own RTL patch, settings and clock tree, run
# through the base's flow rules in build/lp
LP_HOME = build/lp
LP_CONFIG = flow/lp/config.mk
LP_PATCHES = lp/rtl.patch lp/hold.patch
LP_VARS = FLOW_BUILD=$(LP_HOME) LP_HOME=$(LP_HOME) FLOW_CONFIG=$(LP_CONFIG) DESIGN_JSON=$(LP_HOME)/design.json \
  FLOW_SCRIPTS="flow/config.mk $(LP_CONFIG)" FLOW_SCRIPTS_place="$(LP_SCRIPTS_place)" \
  FLOW_SCRIPTS_cts="$(LP_SCRIPTS_cts)" FLOW_SCRIPTS_grt=flow/lp/route_layers.tcl
LP_SCRIPTS_place = flow/lp/detail_place_pre.tcl flow/lp/port_buffers.tcl flow/g143/pins.tcl handoff/pin_order.txt
LP_SCRIPTS_cts = flow/lp/cts_post.tcl flow/lp/port_buffers.tcl

.PHONY: lp lp-src lp-early lp-own-checks lp-rev3-eqcheck lp-sums lp-gate-enables base-power-tables lp-power-tables signoff-lp
.PHONY: $(addprefix lp-,synth floorplan place cts route final eqcheck eqcheck-synth picture check-floorplan)

lp-src:
	bash lp/apply.sh $(LP_HOME) $(LP_PATCHES)

$(addprefix lp-,synth floorplan place cts route final eqcheck eqcheck-synth picture check-floorplan): lp-src
	$(MAKE) --no-print-directory $(@:lp-%=%) $(LP_VARS)

lp: lp-final

lp-early: lp-place
	signoff run signoff/tsa_lp.toml -D lp=$(LP_HOME) --early $(LP_HOME)/place/$(DESIGN).def --out $(SIGNOFF_HOME)/tsa_lp.early

# the build's own checks, with its tree targets and port buffers
LP_CHECKS = check-floorplan check-scan check-reset-x check-tm2 check-cells check-trees:clock_tree_lp check-spares \
  check-port-buffers
LP_TREE_TARGETS = --insertion 2.3 --skew 0.25 --lead 0.9 1.1

lp-own-checks: lp-src
	$(MAKE) --no-print-directory own-checks $(LP_VARS) OWN_CHECKS="$(LP_CHECKS)" CHECK_LOGS=$(LP_HOME) \
	  SIGNOFF_RUN=$(SIGNOFF_HOME)/tsa_lp TREE_TARGETS="$(LP_TREE_TARGETS)" \
	  CELLS_TABLE="Planned size per unit of the low-power build"

# revision 3's function: the gated RTL (every register kept, each behind a gate with its own load condition) is
# proved equal to revision 3's RTL on its synthesized netlist; the patch that holds the section stages still
# changes what registers hold, which the bench judges, and the final netlist is proved equal to the build's RTL.
# Synthesis and the proof run in two sub-makes, one after the other: in one, under make -j, the proof's target
# started before synthesis had written the netlist that it needs and stopped (release run signoff-9)
LP_GATED_VARS = FLOW_BUILD=$(LP_HOME)/gated DESIGN_JSON=$(LP_HOME)/gated/design.json
lp-rev3-eqcheck: lp-src
	$(MAKE) --no-print-directory synth $(LP_GATED_VARS)
	$(MAKE) --no-print-directory eqcheck-synth $(LP_GATED_VARS) \
	  EQ_REF_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_HOME)/rev3/design.json"))["files"]))')"

# the gates whose enables come from a port within the cycle or from deep logic, timed at placement; a bound
# above the checker's 0.8 ns must fail
LP_LATE_GATES = u_check/u_gate_now/u_cell/GATE u_evq/u_gate_valid/u_cell/GATE \
  u_section/u_store/u_gate_queue/u_cell/GATE u_section/u_records/u_gate_queue/u_cell/GATE \
  u_lookup/u_gate_lowest/u_cell/GATE u_ingress/u_gate_payload/u_cell/GATE
gate_enables = PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(CURDIR)/$(LP_HOME)/orfs/$(ECO_RESULTS)/3_place.odb FUNC_SDC=constraints/tsa_func.sdc \
  GATE_PINS="$(LP_LATE_GATES)" GATE_MIN_SLACK=$(1) $(pnr_command) scripts/gate_enable_slack.tcl

lp-gate-enables:
	mkdir -p $(LP_HOME)/cases
	! $(call gate_enables,2.0) > $(LP_HOME)/cases/gate_enables.log 2>&1
	grep "^FAIL  u_check/u_gate_now" $(LP_HOME)/cases/gate_enables.log
	$(call gate_enables,0.0)

# the build's netlist freeze: its final database, DEF, netlist and GDS hold the sums written from the build that
# the committed files make
LP_SUMS = flow/lp/freeze.sha256

lp-sums: lp-final
	python3 scripts/freeze_sums.py check $(LP_SUMS) $(LP_HOME)/orfs/$(ECO_RESULTS)

# where the power goes, from a sign-off run of the base and of the build, for the specification's power chapter
POWER_LABEL = its sign-off run

base-power-tables:
	python3 scripts/power_breakdown.py $(SIGNOFF_HOME)/tsa $(FINAL_DIR)/$(DESIGN).def \
	  --liberty $(PLATFORM_DIR)/lib --label "$(POWER_LABEL)" --out doc/power_base.rst

lp-power-tables:
	python3 scripts/power_breakdown.py $(SIGNOFF_HOME)/tsa_lp $(LP_HOME)/final/$(DESIGN).def \
	  --liberty $(PLATFORM_DIR)/lib --label "$(POWER_LABEL)" --out doc/power_lp.rst

# the frozen check compares the build's pins with the base's final layout
signoff-lp: lp-sums final
	signoff run signoff/tsa_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_HOME)/tsa_lp
	$(MAKE) --no-print-directory lp-own-checks
	$(MAKE) --no-print-directory lp-eqcheck EQ_ODB=$(CURDIR)/$(LP_HOME)/orfs/$(ECO_RESULTS)/6_final.odb \
	  EQ_DIR=$(LP_HOME)/eqcheck_final
	$(MAKE) --no-print-directory lp-rev3-eqcheck
