# the 143 MHz speed grade: revision 3's function, its own RTL patch, constraints, floorplan and clock plan, run
# through the base's flow rules in build/g143
G143_HOME = build/g143
G143_VARS = FLOW_BUILD=$(G143_HOME) FLOW_CONFIG=flow/g143/config.mk FLOW_SDC=constraints/tsa_143_flow.sdc \
  FUNC_SDC="constraints/tsa_143_func.sdc constraints/tsa_143_leads.tcl" DESIGN_JSON=$(G143_HOME)/design.json \
  FLOW_SCRIPTS="flow/config.mk $(sort $(wildcard flow/g143/*.tcl))" SYNTH_OPTIONS="$(SYNTH_OPTIONS_g143)"

.PHONY: g143 g143-src $(addprefix g143-,synth floorplan place cts route final eqcheck)

g143-src:
	bash g143/apply.sh

$(addprefix g143-,synth floorplan place cts route final eqcheck): g143-src
	$(MAKE) --no-print-directory $(@:g143-%=%) $(G143_VARS)

g143: g143-final
