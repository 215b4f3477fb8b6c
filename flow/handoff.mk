# hand-off views of the base and of each ECO revision, built from their final databases without changing them
HANDOFF_HOME = build/handoff
HANDOFF_REVISIONS = base eco1 eco2 eco3 g143 lp compact
# speed grades, the low-power build and the compact derivative, with a layout, constraints and pin order of
# their own
HANDOFF_GRADES = g143 lp compact
handoff_all = $(sort $(HANDOFF_REVISIONS) $(HANDOFF_GRADES))
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS = 4
HANDOFF_MODES = func shift

# a revision's final database, the DEF and GDS that sign-off reads, and the parasitics that its sign-off run
# extracted for each corner, which the views take as they are
handoff_results = $(or $(handoff_results_$(1)),\
  $(if $(filter base,$(1)),$(RESULTS),$(ECO_HOME)/$(1)/orfs/$(ECO_RESULTS)))
handoff_layout = $(or $(handoff_layout_$(1)),$(if $(filter base,$(1)),$(FINAL_DIR),$(ECO_HOME)/$(1)))
handoff_signoff = $(or $(handoff_signoff_$(1)),$(SIGNOFF_HOME)/$(if $(filter base,$(1)),$(DESIGN),$(DESIGN)_$(1)))

# a mode's constraints, and the committed pin order and port budgets; the ECO revisions share the base's
handoff_sdc = constraints/$(or $(handoff_constraints_$(1)),tsa_)$(2).sdc
handoff_text_home = $(or $(handoff_text_home_$(1)),handoff)
handoff_text = $(addprefix $(call handoff_text_home,$(1))/,pin_order.txt port_budgets.txt)

# the 143 MHz speed grade, built in its own folder
handoff_results_g143 = build/g143/orfs/results/ihp-sg13g2/$(DESIGN)/base
handoff_layout_g143 = build/g143/final
handoff_signoff_g143 = $(SIGNOFF_HOME)/$(DESIGN)_143
handoff_constraints_g143 = tsa_143_
handoff_text_home_g143 = handoff/g143

# the low-power build, in its own folder, under the base's constraints
handoff_results_lp = build/lp/orfs/results/ihp-sg13g2/$(DESIGN)/base
handoff_layout_lp = build/lp/final
handoff_signoff_lp = $(SIGNOFF_HOME)/$(DESIGN)_lp
handoff_text_home_lp = handoff/lp

# the compact derivative, in its own folder, under the base's constraints, with its own pins
handoff_results_compact = build/compact/orfs/results/ihp-sg13g2/$(DESIGN)/base
handoff_layout_compact = build/compact/final
handoff_signoff_compact = $(SIGNOFF_HOME)/$(DESIGN)_compact
handoff_text_home_compact = handoff/compact

# a timing model of each mode and corner; the functional one keeps the plain name
handoff_mode_func =
handoff_mode_shift = shift_
handoff_model = $(HANDOFF_HOME)/$(1)/$(DESIGN)_$(handoff_mode_$(2))$(3).lib

# the kit's cells and memories, whose pin directions the scan clock check reads
handoff_cell_lefs = $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(wildcard $(PLATFORM_DIR)/lef/RM_IHPSG13_*.lef))

handoff_compare = (cmp -s $(1) $(2) || \
  (diff -u $(1) $(2) | head -20; echo "FAIL  $(1) differs from what flow/handoff_text.tcl writes"; exit 1))

.PHONY: handoff handoff-text handoff-case handoff-models-case $(addprefix handoff-,$(handoff_all))
.PHONY: $(addprefix handoff-text-,$(HANDOFF_GRADES)) $(addprefix handoff-models-,$(handoff_all))
.PHONY: handoff-models-line-case handoff-models-port-case handoff-models-empty-case handoff-models-derate-case

handoff: handoff-text $(addprefix handoff-text-,$(filter $(HANDOFF_GRADES),$(HANDOFF_REVISIONS))) \
  $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-models-,$(HANDOFF_REVISIONS)) \
  handoff-case handoff-models-case handoff-models-line-case handoff-models-port-case handoff-models-empty-case \
  handoff-models-derate-case

# pin order and port budgets from the layout of the base or of a grade and its constraints, against their
# committed copies
handoff_text_revision = $(if $(filter handoff-text,$@),base,$(@:handoff-text-%=%))
handoff_text_dir = $(HANDOFF_HOME)/text$(if $(filter base,$(handoff_text_revision)),,_$(handoff_text_revision))

handoff-text $(addprefix handoff-text-,$(HANDOFF_GRADES)):
	$(if $(handoff_command),,$(error the hand-off command handoff_command is not defined))
	rm -rf $(handoff_text_dir)
	mkdir -p $(handoff_text_dir)
	$(foreach mode,$(HANDOFF_MODES),(PLATFORM_DIR=$(PLATFORM_DIR) \
	  ODB=$(call handoff_results,$(handoff_text_revision))/6_final.odb \
	  SDC=$(call handoff_sdc,$(handoff_text_revision),$(mode)) WRITTEN_SDC=$(handoff_text_dir)/tsa_$(mode).sdc \
	  $(handoff_command) flow/handoff_sdc.tcl > $(handoff_text_dir)/sdc_$(mode).log 2>&1 || \
	  (tail -20 $(handoff_text_dir)/sdc_$(mode).log; exit 1)) &&) true
	ODB=$(call handoff_results,$(handoff_text_revision))/6_final.odb TEXT_DIR=$(handoff_text_dir) \
	  $(if $(filter base,$(handoff_text_revision)),,TEXT_SOURCE="the $(handoff_text_revision) layout and \
	  $(call handoff_sdc,$(handoff_text_revision),func), $(call handoff_sdc,$(handoff_text_revision),shift)") \
	  WRITTEN_SDC="$(foreach mode,$(HANDOFF_MODES),$(mode) $(handoff_text_dir)/tsa_$(mode).sdc)" \
	  $(handoff_command) flow/handoff_text.tcl > $(handoff_text_dir)/text.log 2>&1 || \
	  (tail -20 $(handoff_text_dir)/text.log; exit 1)
	$(foreach file,$(call handoff_text,$(handoff_text_revision)),\
	  $(call handoff_compare,$(file),$(handoff_text_dir)/$(notdir $(file))) &&) true
	@echo "PASS  $(call handoff_text,$(handoff_text_revision)) as generated"

# a pin order with two pins swapped must fail the comparison, an abstract without a pin or without the
# TopMetal1 power pin must fail its check, and a scan input's functional budget on the wrong clock must fail
# the scan clock check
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
	sed '/^func   scan_in\[15:14\]/s/ pclk / clk  /' handoff/port_budgets.txt > $(HANDOFF_HOME)/cases/port_budgets.txt
	! python3 scripts/check_scan_clocks.py $(HANDOFF_HOME)/base/$(DESIGN).def $(HANDOFF_HOME)/cases/port_budgets.txt \
	  $(handoff_cell_lefs) > $(HANDOFF_HOME)/cases/scan_clocks.log
	grep "FAIL  scan_in\[15\]: the func budget names clk, its chain runs on pclk" $(HANDOFF_HOME)/cases/scan_clocks.log

# every view of one revision; logs and run-time copies stay beside the views, in their own folder
$(addprefix handoff-,$(handoff_all)): handoff-%:
	$(if $(handoff_command),,$(error the hand-off command handoff_command is not defined))
	rm -rf $(HANDOFF_HOME)/$* $(HANDOFF_HOME)/run/$*
	mkdir -p $(HANDOFF_HOME)/$* $(HANDOFF_HOME)/run/$*
	cp $(call handoff_layout,$*)/$(DESIGN).gds $(call handoff_layout,$*)/$(DESIGN).def $(HANDOFF_HOME)/$*/
	cp $(call handoff_results,$*)/6_final.odb $(HANDOFF_HOME)/$*/$(DESIGN).odb
	cp $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$*,$(mode))) $(HANDOFF_HOME)/$*/
	ODB=$(HANDOFF_HOME)/$*/$(DESIGN).odb VIEWS=$(HANDOFF_HOME)/$* $(handoff_command) flow/handoff_views.tcl \
	  > $(HANDOFF_HOME)/run/$*/views.log 2>&1 || (tail -20 $(HANDOFF_HOME)/run/$*/views.log; exit 1)
	python3 scripts/check_lef.py $(HANDOFF_HOME)/$*/$(DESIGN).lef $(HANDOFF_HOME)/$*/$(DESIGN).def
	python3 scripts/check_scan_clocks.py $(HANDOFF_HOME)/$*/$(DESIGN).def \
	  $(call handoff_text_home,$*)/port_budgets.txt $(handoff_cell_lefs)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_signoff,$*)/parasitics/$(corner).spef \
	  $(HANDOFF_HOME)/$*/$(DESIGN)_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),grep -q '^set_driving_cell' $(call handoff_sdc,$*,$(mode)) && \
	  sed '/^set_driving_cell/d' $(call handoff_sdc,$*,$(mode)) > $(HANDOFF_HOME)/run/$*/tsa_$(mode)_model.sdc &&) true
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
# the constraints as signed off; the model sits alone in a wrapper under the committed port budgets of its
# revision, with the derates of the same constraints. A figure outside the tolerance fails unless it is listed
# here with its cause.
handoff_models_listed = \
  --listed "rst_n setup: the arc counts from the clock at the block pin, the budget ignores clock latency" \
  --listed "presetn setup: the arc counts from the clock at the block pin, the budget ignores clock latency"
# in the grade the input buffers of apb_pwdata[26] to [28] stand 1,450 to 1,470 um from their pins, where
# placement left them, so the port nets carry 0.20 to 0.22 pF, whose input tables the fast model interpolates up
# to 17 ps off
handoff_models_listed_g143 = \
  --listed "apb_pwdata[[]26] hold: a 0.20 pF port net ahead of its buffer, interpolated in the model's input tables" \
  --listed "apb_pwdata[[]27] hold: a 0.22 pF port net ahead of its buffer, interpolated in the model's input tables" \
  --listed "apb_pwdata[[]28] hold: a 0.22 pF port net ahead of its buffer, interpolated in the model's input tables" \
  --listed "apb_pwdata[[]28] setup: a 0.22 pF port net ahead of its buffer, interpolated in the model's input tables"


handoff_view_sdc = $(HANDOFF_HOME)/$(1)/$(notdir $(call handoff_sdc,$(1),$(2)))
handoff_flat = (PLATFORM_DIR=$(PLATFORM_DIR) SIDE=flat MODE=$(2) CORNER=$(3) \
  ODB=$(HANDOFF_HOME)/$(1)/$(DESIGN).odb SPEF=$(HANDOFF_HOME)/$(1)/$(DESIGN)_$(3).spef \
  SDC=$(call handoff_view_sdc,$(1),$(2)) FIGURES=$(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).txt \
  $(handoff_command) flow/handoff_models.tcl > $(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).log 2>&1 || \
  (tail -20 $(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).log; exit 1))
handoff_wrapped = (PLATFORM_DIR=$(PLATFORM_DIR) SIDE=model MODE=$(2) CORNER=$(3) MODEL=$(strip $(4)) \
  BUDGETS=$(call handoff_text_home,$(1))/port_budgets.txt SDC=$(or $(strip $(6)),$(call handoff_view_sdc,$(1),$(2))) \
  FLAT_FIGURES=$(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).txt \
  WRAPPER=$(strip $(5)).v FIGURES=$(strip $(5)).txt $(handoff_command) flow/handoff_models.tcl \
  > $(strip $(5)).log 2>&1 || (tail -20 $(strip $(5)).log; exit 1))
handoff_check_model = python3 scripts/compare_models.py $(HANDOFF_HOME)/models/$(1)/flat_$(2)_$(3).txt \
  $(strip $(4)).txt $(5) $(strip $(4)).report $(handoff_models_listed) $(handoff_models_listed_$(1))
handoff_model_run = $(HANDOFF_HOME)/models/$(1)/model_$(2)_$(3)

$(addprefix handoff-models-,$(handoff_all)): handoff-models-%: handoff-%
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

# the comparison must also fail on a figure file with a line cut short, on a model without the pin evt_ready,
# and on a model side that times nothing: an empty figure file or a model without timing arcs. The wrapper must
# refuse constraints without derates.
handoff_case_run = $(call handoff_model_run,base,func,typ_1p20V_25C)
handoff_case_model = $(call handoff_model,base,func,typ_1p20V_25C)
handoff_case_check = $(call handoff_check_model,base,func,typ_1p20V_25C,$(HANDOFF_HOME)/cases/$(1),$(2))

handoff-models-line-case: handoff-models-base
	mkdir -p $(HANDOFF_HOME)/cases
	sed '0,/^end /{/^end /s/ [^ ]*$$//}' $(handoff_case_run).txt > $(HANDOFF_HOME)/cases/cut_line.txt
	! $(call handoff_case_check,cut_line,$(handoff_case_model)) > $(HANDOFF_HOME)/cases/compare_cut_line.log
	grep "FAIL  .*cut_line.txt:[0-9]*: unreadable line: end " $(HANDOFF_HOME)/cases/compare_cut_line.log

handoff-models-port-case: handoff-models-base
	mkdir -p $(HANDOFF_HOME)/cases
	python3 tests/cases/model_cut.py $(handoff_case_model) 'pin("evt_ready")' $(HANDOFF_HOME)/cases/no_port.lib
	$(call handoff_wrapped,base,func,typ_1p20V_25C,$(HANDOFF_HOME)/cases/no_port.lib,$(HANDOFF_HOME)/cases/no_port)
	! $(call handoff_case_check,no_port,$(HANDOFF_HOME)/cases/no_port.lib) > $(HANDOFF_HOME)/cases/compare_no_port.log
	grep "FAIL  func typ_1p20V_25C port evt_ready: input in the flat timing, missing in the model" \
	  $(HANDOFF_HOME)/cases/compare_no_port.log

handoff-models-empty-case: handoff-models-base
	mkdir -p $(HANDOFF_HOME)/cases
	: > $(HANDOFF_HOME)/cases/empty.txt
	! $(call handoff_case_check,empty,$(handoff_case_model)) > $(HANDOFF_HOME)/cases/compare_empty.log
	grep "FAIL  .*empty.txt against .*: .*empty.txt: no header line" $(HANDOFF_HOME)/cases/compare_empty.log
	python3 tests/cases/model_cut.py $(handoff_case_model) 'timing()' $(HANDOFF_HOME)/cases/no_arcs.lib
	$(call handoff_wrapped,base,func,typ_1p20V_25C,$(HANDOFF_HOME)/cases/no_arcs.lib,$(HANDOFF_HOME)/cases/no_arcs)
	! $(call handoff_case_check,no_arcs,$(HANDOFF_HOME)/cases/no_arcs.lib) > $(HANDOFF_HOME)/cases/compare_no_arcs.log
	grep "FAIL  .*no_arcs.txt against .*: the model times no path and no output" $(HANDOFF_HOME)/cases/compare_no_arcs.log

handoff-models-derate-case: handoff-models-base
	mkdir -p $(HANDOFF_HOME)/cases
	grep -q '^set_timing_derate' $(call handoff_view_sdc,base,func)
	sed '/^set_timing_derate/d' $(call handoff_view_sdc,base,func) > $(HANDOFF_HOME)/cases/no_derate.sdc
	! $(call handoff_wrapped,base,func,typ_1p20V_25C,$(handoff_case_model),$(HANDOFF_HOME)/cases/no_derate,\
	  $(HANDOFF_HOME)/cases/no_derate.sdc) > /dev/null
	grep "no set_timing_derate line in $(HANDOFF_HOME)/cases/no_derate.sdc" $(HANDOFF_HOME)/cases/no_derate.log

-include tools/handoff.mk
