# hand-off views of the base and of each ECO revision, built from their final databases without changing them
HANDOFF_HOME = build/handoff
HANDOFF_REVISIONS = base eco1 eco2 eco3
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS = 4
HANDOFF_TEXT = handoff/pin_order.txt handoff/port_budgets.txt
HANDOFF_MODES = func shift

# a revision's final database, the DEF and GDS that sign-off reads, and the parasitics that its sign-off run
# extracted for each corner, which the views take as they are
handoff_results = $(if $(filter base,$(1)),$(RESULTS),$(ECO_HOME)/$(1)/orfs/$(ECO_RESULTS))
handoff_layout = $(if $(filter base,$(1)),$(FINAL_DIR),$(ECO_HOME)/$(1))
handoff_signoff = $(SIGNOFF_HOME)/$(if $(filter base,$(1)),$(DESIGN),$(DESIGN)_$(1))

# a timing model of each mode and corner; the functional one keeps the plain name
handoff_mode_func =
handoff_mode_shift = shift_
handoff_model = $(HANDOFF_HOME)/$(1)/$(DESIGN)_$(handoff_mode_$(2))$(3).lib

handoff_compare = (cmp -s $(1) $(2) || \
  (diff -u $(1) $(2) | head -20; echo "FAIL  $(1) differs from what flow/handoff_text.tcl writes"; exit 1))

.PHONY: handoff handoff-text handoff-case handoff-models-case $(addprefix handoff-,$(HANDOFF_REVISIONS))
.PHONY: $(addprefix handoff-models-,$(HANDOFF_REVISIONS))

handoff: handoff-text $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-models-,$(HANDOFF_REVISIONS)) \
  handoff-case handoff-models-case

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
# TopMetal1 power pin must fail its check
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

# every view of one revision; logs and run-time copies stay beside the views, in their own folder
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	$(if $(handoff_command),,$(error the hand-off command handoff_command is not defined))
	rm -rf $(HANDOFF_HOME)/$* $(HANDOFF_HOME)/run/$*
	mkdir -p $(HANDOFF_HOME)/$* $(HANDOFF_HOME)/run/$*
	cp $(call handoff_layout,$*)/$(DESIGN).gds $(call handoff_layout,$*)/$(DESIGN).def $(HANDOFF_HOME)/$*/
	cp $(call handoff_results,$*)/6_final.odb $(HANDOFF_HOME)/$*/$(DESIGN).odb
	cp $(addprefix constraints/tsa_,$(addsuffix .sdc,$(HANDOFF_MODES))) $(HANDOFF_HOME)/$*/
	ODB=$(HANDOFF_HOME)/$*/$(DESIGN).odb VIEWS=$(HANDOFF_HOME)/$* $(handoff_command) flow/handoff_views.tcl \
	  > $(HANDOFF_HOME)/run/$*/views.log 2>&1 || (tail -20 $(HANDOFF_HOME)/run/$*/views.log; exit 1)
	python3 scripts/check_lef.py $(HANDOFF_HOME)/$*/$(DESIGN).lef $(HANDOFF_HOME)/$*/$(DESIGN).def
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_signoff,$*)/parasitics/$(corner).spef \
	  $(HANDOFF_HOME)/$*/$(DESIGN)_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),grep -q '^set_driving_cell' constraints/tsa_$(mode).sdc && \
	  sed '/^set_driving_cell/d' constraints/tsa_$(mode).sdc > $(HANDOFF_HOME)/run/$*/tsa_$(mode)_model.sdc &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),(PLATFORM_DIR=$(PLATFORM_DIR) \
	  MODE=$(mode) CORNER=$(corner) ODB=$(HANDOFF_HOME)/$*/$(DESIGN).odb \
	  SPEF=$(HANDOFF_HOME)/$*/$(DESIGN)_$(corner).spef SDC=$(HANDOFF_HOME)/run/$*/tsa_$(mode)_model.sdc \
	  LIBERTY=$(call handoff_model,$*,$(mode),$(corner)) \
	  LATENCY=$(HANDOFF_HOME)/run/$*/latency_$(handoff_mode_$(mode))$(corner).txt \
	  $(handoff_command) flow/handoff_timing.tcl > $(HANDOFF_HOME)/run/$*/timing_$(mode)_$(corner).log 2>&1 || \
	  (tail -20 $(HANDOFF_HOME)/run/$*/timing_$(mode)_$(corner).log; exit 1)) &&)) true
	($(foreach corner,$(HANDOFF_CORNERS),cat $(HANDOFF_HOME)/run/$*/latency_$(corner).txt && echo &&) true) \
	  > $(HANDOFF_HOME)/$*/$(DESIGN)_clock_latency.txt
	cd $(HANDOFF_HOME)/$* && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	cat $(HANDOFF_HOME)/$*/SHA256SUMS

# each timing model against the block's flat timing at the same corner, port by port. The flat session reads
# the constraints as signed off; the model sits alone in a wrapper under the committed port budgets. A figure
# outside the tolerance fails unless it is listed here with its cause.
handoff_models_listed = \
  --listed "rst_n setup: the arc counts from the clock at the block pin, the budget ignores clock latency" \
  --listed "presetn setup: the arc counts from the clock at the block pin, the budget ignores clock latency"

handoff_flat = (PLATFORM_DIR=$(PLATFORM_DIR) SIDE=flat MODE=$(2) CORNER=$(3) \
  ODB=$(HANDOFF_HOME)/$(1)/$(DESIGN).odb SPEF=$(HANDOFF_HOME)/$(1)/$(DESIGN)_$(3).spef \
  SDC=$(HANDOFF_HOME)/$(1)/tsa_$(2).sdc FIGURES=$(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).txt \
  $(handoff_command) flow/handoff_models.tcl > $(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).log 2>&1 || \
  (tail -20 $(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).log; exit 1))
handoff_wrapped = (PLATFORM_DIR=$(PLATFORM_DIR) SIDE=model MODE=$(2) CORNER=$(3) MODEL=$(strip $(4)) \
  BUDGETS=handoff/port_budgets.txt FLAT_FIGURES=$(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).txt \
  WRAPPER=$(strip $(5)).v FIGURES=$(strip $(5)).txt $(handoff_command) flow/handoff_models.tcl \
  > $(strip $(5)).log 2>&1 || (tail -20 $(strip $(5)).log; exit 1))
handoff_check_model = python3 scripts/compare_models.py $(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).txt \
  $(strip $(4)).txt $(5) $(strip $(4)).report $(handoff_models_listed)
handoff_model_run = $(HANDOFF_HOME)/models/$(1)/model_$(2)_$(3)

$(addprefix handoff-models-,$(HANDOFF_REVISIONS)): handoff-models-%: handoff-%
	$(if $(handoff_command),,$(error the hand-off command handoff_command is not defined))
	rm -rf $(HANDOFF_HOME)/models/$*
	mkdir -p $(HANDOFF_HOME)/models/$*
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_flat,$*,$(mode),$(corner)) && \
	  $(call handoff_wrapped,$*,$(mode),$(corner),$(call handoff_model,$*,$(mode),$(corner)),\
	  $(call handoff_model_run,$*,$(mode),$(corner))) &&)) true
	status=0; $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_check_model,$*,$(mode),$(corner),$(call handoff_model_run,$*,$(mode),$(corner)),\
	  $(call handoff_model,$*,$(mode),$(corner))) > $(HANDOFF_HOME)/models/$*/compare_$(mode)_$(corner).log || status=1; \
	  cat $(HANDOFF_HOME)/models/$*/compare_$(mode)_$(corner).log;)) exit $$status

# a model whose setup arc from ts_data[0] is 0.3 ns late in both tables must fail the comparison
handoff-models-case: handoff-models-base
	mkdir -p $(HANDOFF_HOME)/cases
	python3 tests/cases/model_arc.py $(call handoff_model,base,func,typ_1p20V_25C) 'ts_data[0]' setup_rising 0.3 \
	  $(HANDOFF_HOME)/cases/moved_arc.lib
	$(call handoff_wrapped,base,func,typ_1p20V_25C,$(HANDOFF_HOME)/cases/moved_arc.lib,$(HANDOFF_HOME)/cases/moved_arc)
	! $(call handoff_check_model,base,func,typ_1p20V_25C,$(HANDOFF_HOME)/cases/moved_arc,\
	  $(HANDOFF_HOME)/cases/moved_arc.lib) > $(HANDOFF_HOME)/cases/moved_arc.log
	grep "FAIL  func typ_1p20V_25C ts_data\[0\] setup clk" $(HANDOFF_HOME)/cases/moved_arc.log

-include tools/handoff.mk
