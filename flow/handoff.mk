# hand-off views of the base and of each ECO revision, built from their final databases without changing them
HANDOFF_HOME = build/handoff
HANDOFF_REVISIONS = base eco1 eco2
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS = 4
HANDOFF_TEXT = handoff/pin_order.txt handoff/port_budgets.txt
HANDOFF_MODES = func shift
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# the nominal extraction is scaled to each corner as sign-off scales it
spef_scale_slow_1p08V_125C = 1.12
spef_scale_typ_1p20V_25C = 1
spef_scale_fast_1p32V_m40C = 0.88

# a revision's final database, and the DEF and GDS that sign-off reads
handoff_results = $(if $(filter base,$(1)),$(RESULTS),$(ECO_HOME)/$(1)/orfs/$(ECO_RESULTS))
handoff_layout = $(if $(filter base,$(1)),$(FINAL_DIR),$(ECO_HOME)/$(1))

handoff_compare = (cmp -s $(1) $(2) || \
  (diff -u $(1) $(2) | head -20; echo "FAIL  $(1) differs from what flow/handoff_text.tcl writes"; exit 1))

.PHONY: handoff handoff-text handoff-case $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: handoff-text $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff-case

# pin order and port budgets from the base layout and the constraints, against their committed copies
handoff-text:
	$(if $(handoff_command),,$(error the hand-off command handoff_command is not defined))
	rm -rf $(HANDOFF_HOME)/text
	mkdir -p $(HANDOFF_HOME)/text
	$(foreach mode,$(HANDOFF_MODES),(PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(RESULTS)/6_final.odb \
	  SDC=constraints/tsa_$(mode).sdc WRITTEN_SDC=$(HANDOFF_HOME)/text/tsa_$(mode).sdc \
	  $(handoff_command) flow/handoff_sdc.tcl > $(HANDOFF_HOME)/text/sdc_$(mode).log 2>&1 || \
	  (tail -20 $(HANDOFF_HOME)/text/sdc_$(mode).log; exit 1)) &&) true
	ODB=$(RESULTS)/6_final.odb TEXT_DIR=$(HANDOFF_HOME)/text \
	  WRITTEN_SDC="$(foreach mode,$(HANDOFF_MODES),$(mode) $(HANDOFF_HOME)/text/tsa_$(mode).sdc)" \
	  $(handoff_command) flow/handoff_text.tcl > $(HANDOFF_HOME)/text/text.log 2>&1 || \
	  (tail -20 $(HANDOFF_HOME)/text/text.log; exit 1)
	$(foreach file,$(HANDOFF_TEXT),$(call handoff_compare,$(file),$(HANDOFF_HOME)/text/$(notdir $(file))) &&) true
	@echo "PASS  $(HANDOFF_TEXT) as generated"

# a pin order with two pins swapped must fail the comparison, an abstract without a pin or without the
# TopMetal1 power pin must fail its check, and a SPEF without its capacitance unit can't be scaled
handoff-case: handoff-text handoff-base
	mkdir -p $(HANDOFF_HOME)/cases
	sed '6{h;d};7G' handoff/pin_order.txt > $(HANDOFF_HOME)/cases/pin_order.txt
	! $(call handoff_compare,$(HANDOFF_HOME)/cases/pin_order.txt,$(HANDOFF_HOME)/text/pin_order.txt) \
	  > $(HANDOFF_HOME)/cases/pin_order.log 2>&1
	grep "FAIL  .*pin_order.txt differs" $(HANDOFF_HOME)/cases/pin_order.log
	python3 tests/cases/lef_pins.py $(HANDOFF_HOME)/base/$(DESIGN).lef 'scan_in[0]' $(HANDOFF_HOME)/cases/broken.lef
	! python3 scripts/check_lef.py $(HANDOFF_HOME)/cases/broken.lef $(HANDOFF_HOME)/base/$(DESIGN).def \
	  > $(HANDOFF_HOME)/cases/broken_lef.log
	grep "FAIL  .*pin scan_in\[0\] missing" $(HANDOFF_HOME)/cases/broken_lef.log
	grep "FAIL  .*no power pin on TopMetal1" $(HANDOFF_HOME)/cases/broken_lef.log
	head -30 $(HANDOFF_HOME)/base/$(DESIGN)_typ_1p20V_25C.spef | grep -v '^\*C_UNIT' > $(HANDOFF_HOME)/cases/no_unit.spef
	! python3 scripts/spef_corner.py $(HANDOFF_HOME)/cases/no_unit.spef 1.12 $(HANDOFF_HOME)/cases/scaled.spef \
	  > $(HANDOFF_HOME)/cases/no_unit.log 2>&1
	grep "FAIL  .*no unit line" $(HANDOFF_HOME)/cases/no_unit.log

# every view of one revision; logs and run-time copies stay beside the views, in their own folder
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	$(if $(handoff_command),,$(error the hand-off command handoff_command is not defined))
	rm -rf $(HANDOFF_HOME)/$* $(HANDOFF_HOME)/run/$*
	mkdir -p $(HANDOFF_HOME)/$* $(HANDOFF_HOME)/run/$*
	cp $(call handoff_layout,$*)/$(DESIGN).gds $(call handoff_layout,$*)/$(DESIGN).def $(HANDOFF_HOME)/$*/
	cp $(call handoff_results,$*)/6_final.odb $(HANDOFF_HOME)/$*/$(DESIGN).odb
	cp $(addprefix constraints/tsa_,$(addsuffix .sdc,$(HANDOFF_MODES))) $(HANDOFF_HOME)/$*/
	ODB=$(HANDOFF_HOME)/$*/$(DESIGN).odb VIEWS=$(HANDOFF_HOME)/$* RCX_RULES=$(RCX_RULES) \
	  SPEF=$(HANDOFF_HOME)/run/$*/nominal.spef $(handoff_command) flow/handoff_views.tcl \
	  > $(HANDOFF_HOME)/run/$*/views.log 2>&1 || (tail -20 $(HANDOFF_HOME)/run/$*/views.log; exit 1)
	python3 scripts/check_lef.py $(HANDOFF_HOME)/$*/$(DESIGN).lef $(HANDOFF_HOME)/$*/$(DESIGN).def
	$(foreach corner,$(HANDOFF_CORNERS),python3 scripts/spef_corner.py $(HANDOFF_HOME)/run/$*/nominal.spef \
	  $(spef_scale_$(corner)) $(HANDOFF_HOME)/$*/$(DESIGN)_$(corner).spef &&) true
	rm $(HANDOFF_HOME)/run/$*/nominal.spef
	grep -q '^set_driving_cell' constraints/tsa_func.sdc
	sed '/^set_driving_cell/d' constraints/tsa_func.sdc > $(HANDOFF_HOME)/run/$*/tsa_func_model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),(PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(corner) \
	  ODB=$(HANDOFF_HOME)/$*/$(DESIGN).odb SPEF=$(HANDOFF_HOME)/$*/$(DESIGN)_$(corner).spef \
	  SDC=$(HANDOFF_HOME)/run/$*/tsa_func_model.sdc LIBERTY=$(HANDOFF_HOME)/$*/$(DESIGN)_$(corner).lib \
	  LATENCY=$(HANDOFF_HOME)/run/$*/latency_$(corner).txt $(handoff_command) flow/handoff_timing.tcl \
	  > $(HANDOFF_HOME)/run/$*/timing_$(corner).log 2>&1 || (tail -20 $(HANDOFF_HOME)/run/$*/timing_$(corner).log; exit 1)) &&) true
	($(foreach corner,$(HANDOFF_CORNERS),cat $(HANDOFF_HOME)/run/$*/latency_$(corner).txt && echo &&) true) \
	  > $(HANDOFF_HOME)/$*/$(DESIGN)_clock_latency.txt
	cd $(HANDOFF_HOME)/$* && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	cat $(HANDOFF_HOME)/$*/SHA256SUMS

-include tools/handoff.mk
