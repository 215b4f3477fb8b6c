include tools/tools.mk

DESIGN = tsa
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SDC = constraints/tsa_flow.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR = build/flow/synth
ORFS_HOME = $(CURDIR)/build/flow/orfs
RESULTS = $(ORFS_HOME)/results/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN_DEF = build/flow/floorplan/$(DESIGN).def
PLACED_DEF = build/flow/place/$(DESIGN).def
CASES_DIR = build/flow/cases

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_HOME) $(orfs_tools) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
to_def = ODB=$(1) DEF=$(2) $(pnr_command) flow/write_def.tcl

.PHONY: synth floorplan place check-floorplan check-floorplan-case early picture cts route final eqcheck clean

synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/$(DESIGN).v: $(RTL_FILES) tools/synth.tcl constraints/tsa_flow.sdc constraints/tsa_func.sdc
	mkdir -p $(SYNTH_DIR)
	$(synth_command) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/cells_by_unit.txt

# the stock flow takes our netlist as its own synthesis result, and make -o hides a new one from it, so the
# stages after synthesis are cleared whenever a netlist is copied in
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(DESIGN).v $(FLOW_SDC) constraints/tsa_func.sdc
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-9]_*
	cp $(SYNTH_DIR)/$(DESIGN).v $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(orfs) floorplan
	mkdir -p $(dir $(FLOORPLAN_DEF))
	$(call to_def,$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_DEF))

place: floorplan
	$(orfs) place
	mkdir -p $(dir $(PLACED_DEF))
	$(call to_def,$(RESULTS)/3_place.odb,$(PLACED_DEF))
	ODB=$(RESULTS)/3_place.odb TSA_FLOW_SDC=$(FLOW_SDC) $(pnr_command) flow/place_check.tcl 2>&1 | tee build/flow/place/check.log
	grep -q "^place check: pass" build/flow/place/check.log

check-floorplan: check-floorplan-case
	DEF=$(FLOORPLAN_DEF) $(pnr_command) scripts/check_floorplan.tcl
	DEF=$(PLACED_DEF) $(pnr_command) scripts/check_floorplan.tcl

# a floorplan with one memory left unrotated must fail the check
check-floorplan-case:
	mkdir -p $(CASES_DIR)
	python3 tests/cases/unrotated_macro.py $(PLACED_DEF) $(CASES_DIR)/unrotated_macro.def
	! DEF=$(CASES_DIR)/unrotated_macro.def $(pnr_command) scripts/check_floorplan.tcl \
	  > $(CASES_DIR)/unrotated_macro.log 2>&1
	grep "FAIL.*orientation" $(CASES_DIR)/unrotated_macro.log

early: $(PLACED_DEF)
	signoff run signoff/tsa.toml --early $(PLACED_DEF)

picture: build/flow/place/$(DESIGN).png

build/flow/place/$(DESIGN).png: $(PLACED_DEF)
	DEF=$(PLACED_DEF) PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

cts route final eqcheck:
	@echo "$@ is not part of the flow yet"
	@exit 1

clean:
	rm -rf build/flow
