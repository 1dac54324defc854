# Clock tree, routing, ECO and GDS

.PHONY: cts route eco gds handoff handoff-selftest check-clocks check-clocks-selftest report-integration report-integration-bad

PYTHON_EXE ?= python3

# Every layout run of these stages is held to six threads
BACKEND_THREADS := 6
CLOCK_FILES := flow/common.tcl flow/corners.tcl flow/clock_procs.tcl flow/clock_plan.txt

BACKEND_STAGES := cts shift_clock route eco final
PREVIOUS_cts := $(BUILD)/detail_place.def
PREVIOUS_shift_clock := $(BUILD)/cts.def
PREVIOUS_route := $(BUILD)/shift_clock.def
PREVIOUS_eco := $(BUILD)/route.def $(BUILD)/route.spef
PREVIOUS_final := $(BUILD)/eco.def $(BUILD)/eco.spef
SCRIPT_cts := flow/cts.tcl flow/eco_procs.tcl flow/power_procs.tcl
SCRIPT_shift_clock := flow/shift_clock.tcl
SCRIPT_route := flow/route.tcl flow/eco_procs.tcl flow/power_procs.tcl
SCRIPT_eco := flow/eco.tcl flow/eco_procs.tcl flow/power_procs.tcl
SCRIPT_final := flow/eco_shift.tcl flow/eco_procs.tcl

# Redo a stage when its scripts, constraints or the stage before it change
define backend_rules
$(BUILD)/$(1).digest: $(PREVIOUS_$(1)) FORCE
	$$(call digest,$$@,$(CLOCK_FILES) $(SCRIPT_$(1)) scripts/check_stage.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PREVIOUS_$(1)),$(TOOL_VERSIONS))

$(BUILD)/$(1).def: $(BUILD)/$(1).digest
	@echo "layout: $(1), log $(BUILD)/logs/$(1).log"
	@mkdir -p $(BUILD)/logs
	@$$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) $$(LAYOUT) $(firstword $(SCRIPT_$(1))) > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
	@$$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) STAGE=$(1) $$(LAYOUT) scripts/check_stage.tcl > $(BUILD)/logs/$(1).check.log 2>&1 || { grep "^check:" $(BUILD)/logs/$(1).check.log || tail -n 30 $(BUILD)/logs/$(1).check.log; exit 1; }
	@grep "^check:" $(BUILD)/logs/$(1).check.log
	@grep -h -A3 "^timing after" $(BUILD)/logs/$(1).log | tail -n 4
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_rules,$(stage))))

# Parasitics and timing of a routed stage
$(BUILD)/%.spef: $(BUILD)/%.def flow/extract.tcl flow/corners.tcl flow/report_procs.tcl
	@echo "extraction: $*, log $(BUILD)/logs/$*_extract.log"
	@$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) STAGE=$* $(LAYOUT) flow/extract.tcl > $(BUILD)/logs/$*_extract.log 2>&1 || { tail -n 30 $(BUILD)/logs/$*_extract.log; exit 1; }
	@grep -h -A3 "^timing after" $(BUILD)/logs/$*_extract.log

# Shift mode timing of a routed stage, on its parasitics
$(BUILD)/reports/%_shift_timing.txt: $(BUILD)/%.spef flow/shift_timing.tcl flow/clock_procs.tcl flow/report_procs.tcl $(SHIFT_SDC)
	@$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) STAGE=$* $(LAYOUT) flow/shift_timing.tcl > $(BUILD)/logs/$*_shift_timing.log 2>&1 || { tail -n 30 $(BUILD)/logs/$*_shift_timing.log; exit 1; }
	@grep -h -A3 "^timing after" $(BUILD)/logs/$*_shift_timing.log

# The GDS of the final layout, the SRAMs as black boxes
$(BUILD)/$(DESIGN).gds: $(BUILD)/final.def flow/gds.py
	@echo "gds: $@, log $(BUILD)/logs/gds.log"
	@$(PYTHON_EXE) flow/gds.py $< $@ > $(BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -n 2 $(BUILD)/logs/gds.log

cts: $(BUILD)/shift_clock.def
route: $(BUILD)/route.def $(BUILD)/route.spef
eco: $(BUILD)/final.def $(BUILD)/final.spef $(BUILD)/reports/final_shift_timing.txt
gds: $(BUILD)/$(DESIGN).gds

# Clock latencies of the final layout against the trunk plan
CLOCK_STAGE := final
check-clocks: $(BUILD)/$(CLOCK_STAGE).def scripts/check_clocks.tcl
	@mkdir -p $(BUILD)/logs
	@$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) STAGE=$(CLOCK_STAGE) $(LAYOUT) scripts/check_clocks.tcl > $(BUILD)/logs/check_clocks.log 2>&1; \
	  status=$$?; grep -v "^\[\|^read \|^generated-by" $(BUILD)/logs/check_clocks.log | sed -n '/^Clock latencies/,$$p'; \
	  test -s $(BUILD)/reports/clocks.txt || { tail -n 20 $(BUILD)/logs/check_clocks.log; exit 1; }; \
	  exit $$status

# The clock check against a detuned plan and an unreadable one: both must fail
check-clocks-selftest: $(BUILD)/$(CLOCK_STAGE).def scripts/check_clocks.tcl
	@rm -rf $(BUILD)/clocks_selftest && mkdir -p $(BUILD)/clocks_selftest
	@$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) STAGE=$(CLOCK_STAGE) PLAN=tests/cases/clock_plan_detuned.txt OUT_DIR=$(BUILD)/clocks_selftest/detuned \
	  $(LAYOUT) scripts/check_clocks.tcl > $(BUILD)/clocks_selftest/detuned.log 2>&1; \
	  status=$$?; test $$status -ne 0 || { echo "clock check passed a detuned plan"; exit 1; }
	@grep -o "^FAIL func slow tap [a-z_0-9]*" $(BUILD)/clocks_selftest/detuned/clocks.txt | diff tests/cases/clock_plan_detuned.expect - \
	  && echo "clock check: detuned tap found"
	@$(LAYOUT_ENV) THREADS=$(BACKEND_THREADS) STAGE=$(CLOCK_STAGE) PLAN=tests/cases/clock_plan_unreadable.txt OUT_DIR=$(BUILD)/clocks_selftest/unreadable \
	  $(LAYOUT) scripts/check_clocks.tcl > $(BUILD)/clocks_selftest/unreadable.log 2>&1; \
	  status=$$?; test $$status -ne 0 || { echo "clock check passed an unreadable plan"; exit 1; }
	@grep -q "clock plan tests/cases/clock_plan_unreadable.txt: unreadable line" $(BUILD)/clocks_selftest/unreadable.log \
	  && echo "clock check: unreadable plan refused"

# Hand-off views of the final layout for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SCRIPTS := flow/handoff.tcl flow/common.tcl flow/corners.tcl flow/clock_procs.tcl
MODEL_SDC := $(BUILD)/handoff_sdc
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/$(DESIGN).gds
	@mkdir -p $(@D)
	@cp $< $@

# One extraction model serves both corners, so each corner gets the same file
$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final.spef
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v &: $(BUILD)/final.def $(HANDOFF_SCRIPTS)
	@echo "handoff: abstract and netlist, log $(BUILD)/logs/handoff_abstract.log"
	@mkdir -p $(BUILD)/logs
	@$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) VIEW=abstract OUT_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl > $(BUILD)/logs/handoff_abstract.log 2>&1 || { tail -n 30 $(BUILD)/logs/handoff_abstract.log; exit 1; }

# Each mode's constraints resolved on the final layout, with a copy for the models that
# leaves out the outside drivers, which a model writer may count into every arc
define constraints_rules
$(HANDOFF)/$(DESIGN)_$(1).sdc $(MODEL_SDC)/$(DESIGN)_$(1).sdc &: $(BUILD)/final.def $(BUILD)/final.spef constraints/$(DESIGN)_$(1).sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) constraints, log $(BUILD)/logs/handoff_$(1)_constraints.log"
	@mkdir -p $(BUILD)/logs $(HANDOFF) $(MODEL_SDC)
	@$$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) VIEW=constraints_$(1) OUT_DIR=$(HANDOFF) MODEL_SDC_DIR=$(MODEL_SDC) \
	  $$(LAYOUT) flow/handoff.tcl > $(BUILD)/logs/handoff_$(1)_constraints.log 2>&1 || { tail -n 30 $(BUILD)/logs/handoff_$(1)_constraints.log; exit 1; }
	@! grep -q 'set_driving_cell' $(MODEL_SDC)/$(DESIGN)_$(1).sdc || { echo "$(MODEL_SDC)/$(DESIGN)_$(1).sdc: a driving cell is left"; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call constraints_rules,$(mode))))

# Each model in a session of its own, with one corner loaded
define model_rules
$(HANDOFF)/$(DESIGN)_$(1)_$(2).lib: $(BUILD)/final.def $(BUILD)/final.spef $(MODEL_SDC)/$(DESIGN)_$(1).sdc $(HANDOFF_SCRIPTS)
	@echo "handoff: $(1) model at $(2), log $(BUILD)/logs/handoff_$(1)_$(2).log"
	@mkdir -p $(BUILD)/logs
	@$$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) VIEW=model_$(1)_$(2) OUT_DIR=$(HANDOFF) MODEL_SDC_DIR=$(MODEL_SDC) \
	  $$(LAYOUT) flow/handoff.tcl > $(BUILD)/logs/handoff_$(1)_$(2).log 2>&1 || { tail -n 30 $(BUILD)/logs/handoff_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rules,$(mode),$(corner)))))

# Read-back of the views, each in a fresh session that sources none of the flow's scripts
# and reads only the views and the kit's own files
READ_BACK := $(BUILD)/handoff_check
TIMER := sta -no_init -exit
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF_DIR)/fakeram7_128x64.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
KIT_LIBERTY_slow := $(call vt_liberty,RVT LVT SLVT) $(MACRO_LIBERTY)
KIT_LIBERTY_fast := $(subst _SS_,_FF_,$(KIT_LIBERTY_slow))
DRIVER_LIBERTY_slow := $(strip $(foreach lib,$(KIT_LIBERTY_slow),$(if $(findstring _INVBUF_RVT_,$(lib)),$(lib))))
DRIVER_LIBERTY_fast := $(subst _SS_,_FF_,$(DRIVER_LIBERTY_slow))
FINAL_REPORT_func := $(BUILD)/reports/final_extracted_timing.txt
FINAL_REPORT_shift := $(BUILD)/reports/final_shift_timing.txt

# The timing report of the extraction comes with the parasitics
$(FINAL_REPORT_func): $(BUILD)/final.spef

# The read-back's reference: the final layout's timing with the inputs of a gate that carry
# one signal timed one by one, as OpenSTA times them. The final reports time such inputs as
# switching together, the layout tool's default, and are the block's figures.
SEPARATE_REPORT_func := $(BUILD)/reports/final_func_separate_inputs_timing.txt
SEPARATE_REPORT_shift := $(BUILD)/reports/final_shift_separate_inputs_timing.txt
SEPARATE_SDC_func := $(FUNC_SDC)
SEPARATE_SDC_shift := $(SHIFT_SDC)
define separate_rules
$(SEPARATE_REPORT_$(1)): $(BUILD)/final.spef $(FINAL_REPORT_$(1)) $(SEPARATE_SDC_$(1)) tools/separate_inputs_timing.tcl \
  flow/common.tcl flow/corners.tcl flow/clock_procs.tcl flow/report_procs.tcl
	@echo "readback: $(1) reference with inputs timed one by one, log $(BUILD)/logs/final_$(1)_separate_inputs.log"
	@mkdir -p $(BUILD)/logs
	@rm -f $$@
	@$$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) MODE=$(1) $$(LAYOUT) tools/separate_inputs_timing.tcl \
	  > $(BUILD)/logs/final_$(1)_separate_inputs.log 2>&1 || { tail -n 30 $(BUILD)/logs/final_$(1)_separate_inputs.log; exit 1; }
	@grep -q "^setup_registers slow" $$@ && grep -q "^hold_registers fast" $$@ && grep -q "^joined_input_gates" $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call separate_rules,$(mode))))

# Run a read-back; $(1) is the log, and a failing run shows its verdict lines
define read_back
@mkdir -p $(@D)
@rm -f $@
@$(2) > $(1) 2>&1; status=$$?; \
  test $$status -eq 0 && test -s $@ || { grep "^readback: FAIL" $(1) || tail -n 20 $(1); exit 1; }
endef

# The netlist with its parasitics and constraints at each corner, against the final report
define timing_read_back_rules
$(READ_BACK)/timing_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF)/$(DESIGN)_$(1).sdc \
  $(SEPARATE_REPORT_$(1)) scripts/read_back_timing.tcl
	@echo "readback: $(1) netlist at $(2), log $(READ_BACK)/timing_$(1)_$(2).log"
	$$(call read_back,$(READ_BACK)/timing_$(1)_$(2).log,MODE=$(1) CORNER=$(2) VIEWS=$(HANDOFF) RESULT=$$@ \
	  REFERENCE=$(SEPARATE_REPORT_$(1)) LIBERTY="$(KIT_LIBERTY_$(2))" $(TIMER) scripts/read_back_timing.tcl)

# The netlist's port paths under the top's view of the constraints
$(READ_BACK)/ports_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF)/$(DESIGN)_$(1).sdc \
  scripts/read_back_model.tcl
	@echo "readback: $(1) port paths of the netlist at $(2), log $(READ_BACK)/ports_$(1)_$(2).log"
	$$(call read_back,$(READ_BACK)/ports_$(1)_$(2).log,ROLE=netlist MODE=$(1) CORNER=$(2) VIEWS=$(HANDOFF) \
	  WORK_DIR=$(READ_BACK)/$(1)_$(2) TABLE=$$@ RESULT=$(READ_BACK)/ports_$(1)_$(2).result KIT_LEF="$(KIT_LEF)" \
	  LIBERTY="$(KIT_LIBERTY_$(2))" $(LAYOUT) scripts/read_back_model.tcl)

# The abstract and the model in an empty top, against the netlist's port paths
$(READ_BACK)/model_$(1)_$(2).txt: $(READ_BACK)/ports_$(1)_$(2).txt $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_$(1)_$(2).lib \
  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(1).sdc scripts/read_back_model.tcl
	@echo "readback: $(1) model at $(2) in an empty top, log $(READ_BACK)/model_$(1)_$(2).log"
	$$(call read_back,$(READ_BACK)/model_$(1)_$(2).log,ROLE=model MODE=$(1) CORNER=$(2) VIEWS=$(HANDOFF) \
	  WORK_DIR=$(READ_BACK)/$(1)_$(2) TABLE=$$< RESULT=$$@ KIT_LEF="$(KIT_LEF)" \
	  DRIVER_LIBERTY=$(DRIVER_LIBERTY_$(2)) $(LAYOUT) scripts/read_back_model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_read_back_rules,$(mode),$(corner)))))

# The stream against the abstract
$(READ_BACK)/gds.txt: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef scripts/read_back_gds.py
	@echo "readback: stream, log $(READ_BACK)/gds.log"
	$(call read_back,$(READ_BACK)/gds.log,$(PYTHON_EXE) scripts/read_back_gds.py $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $@)

READ_BACK_RESULTS := $(READ_BACK)/gds.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(READ_BACK)/timing_$(mode)_$(corner).txt $(READ_BACK)/model_$(mode)_$(corner).txt))

handoff: $(HANDOFF_VIEWS) $(READ_BACK_RESULTS)
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; missing=1; }; \
	done; test $$missing -eq 0
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$NF }'
	@cat $(READ_BACK_RESULTS) | sed 's/^/readback: /'
	@for mode in $(HANDOFF_MODES); do \
	  joint=$(BUILD)/reports/final_$${mode}_timing.txt; test $$mode = func && joint=$(FINAL_REPORT_func); \
	  separate=$(BUILD)/reports/final_$${mode}_separate_inputs_timing.txt; \
	  awk -v mode=$$mode 'FNR == 1 { file++ } /^(setup|hold)_registers / { value[file, $$1] = $$3 } \
	    /^joined_input_gates / { gates = $$2 } END { printf "readback: %s joined inputs, switching together against one by one: setup at slow %.1f against %.1f ps, hold at fast %.1f against %.1f ps, %d gates\n", \
	    mode, value[1, "setup_registers"], value[2, "setup_registers"], value[1, "hold_registers"], value[2, "hold_registers"], gates }' \
	    $$joint $$separate; \
	done
	@echo "readback: $$(cat $(READ_BACK_RESULTS) | grep -c '^PASS') passed, $$(cat $(READ_BACK_RESULTS) | grep -c '^FAIL') failed"
	@! grep -q '^FAIL' $(READ_BACK_RESULTS)

# Clock arrivals and scan chains of the final layout for the integration notes. The layout
# is not a prerequisite, so the report never starts a layout stage.
INTEGRATION_THREADS := 4
report-integration:
	@mkdir -p $(BUILD)/logs
	@$(LAYOUT_ENV) THREADS=$(INTEGRATION_THREADS) STAGE=final $(LAYOUT) scripts/report_integration.tcl \
	  > $(BUILD)/logs/report_integration.log 2>&1; \
	  status=$$?; grep -v "^\[\|^read \|^generated-by" $(BUILD)/logs/report_integration.log; \
	  exit $$status
	@test -s $(BUILD)/reports/integration_clocks.txt && test -s $(BUILD)/reports/integration_scan.txt

# The report on a layout with a cut chain and no extraction: neither section may be written
report-integration-bad:
	@rm -rf $(BUILD)/integration_bad && mkdir -p $(BUILD)/integration_bad
	@$(LAYOUT_ENV) THREADS=$(INTEGRATION_THREADS) DEF=tests/cases/integration_bad.def OUT_DIR=$(BUILD)/integration_bad \
	  $(LAYOUT) scripts/report_integration.tcl > $(BUILD)/integration_bad/report.log 2>&1; \
	  status=$$?; grep "FAIL" $(BUILD)/integration_bad/report.log; \
	  test $$status -ne 0 || { echo "integration report passed a bad layout"; exit 1; }
	@missing=0; while read -r line; do \
	  grep -qxF "$$line" $(BUILD)/integration_bad/report.log || { echo "integration report missed: $$line"; missing=1; }; \
	done < tests/cases/integration_bad.expect; test $$missing -eq 0
	@for section in clocks scan; do \
	  test ! -e $(BUILD)/integration_bad/integration_$$section.txt || { echo "integration report wrote $$section of a bad layout"; exit 1; }; \
	done
	@echo "integration report: the bad layout failed both sections"

# The read-back against damaged views: every damage must be found
HANDOFF_DAMAGED := $(BUILD)/handoff_damaged
handoff-selftest: $(HANDOFF_VIEWS) $(READ_BACK)/ports_func_fast.txt $(READ_BACK)/ports_shift_slow.txt $(SEPARATE_REPORT_func) $(FINAL_REPORT_shift) \
  tests/cases/handoff_bad.sh tests/cases/handoff_bad_model.tcl tests/cases/handoff_bad.expect
	@rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(HANDOFF_DAMAGED)/check
	@bash tests/cases/handoff_bad.sh $(HANDOFF) $(HANDOFF_DAMAGED)/views
	@$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) MODEL_SDC=$(MODEL_SDC)/$(DESIGN)_func.sdc DAMAGED_DIR=$(HANDOFF_DAMAGED)/views \
	  $(LAYOUT) tests/cases/handoff_bad_model.tcl > $(HANDOFF_DAMAGED)/damage_model.log 2>&1 || { tail -n 20 $(HANDOFF_DAMAGED)/damage_model.log; exit 1; }
	@grep "^damaged:" $(HANDOFF_DAMAGED)/damage_model.log
	@MODE=func CORNER=slow VIEWS=$(HANDOFF_DAMAGED)/views RESULT=$(HANDOFF_DAMAGED)/check/timing.txt \
	  REFERENCE=$(SEPARATE_REPORT_func) LIBERTY="$(KIT_LIBERTY_slow)" \
	  $(TIMER) scripts/read_back_timing.tcl > $(HANDOFF_DAMAGED)/check/timing.log 2>&1; \
	  test $$? -ne 0 || { echo "readback passed a damaged netlist view"; exit 1; }
	@MODE=shift CORNER=slow VIEWS=$(HANDOFF) RESULT=$(HANDOFF_DAMAGED)/check/timing_joint.txt \
	  REFERENCE=$(FINAL_REPORT_shift) LIBERTY="$(KIT_LIBERTY_slow)" \
	  $(TIMER) scripts/read_back_timing.tcl > $(HANDOFF_DAMAGED)/check/timing_joint.log 2>&1; \
	  echo "readback: shift views against the report with joined inputs switching together (exit $$?):"; \
	  grep "^readback: .* setup .*apart" $(HANDOFF_DAMAGED)/check/timing_joint.log
	@awk '$$1 == "setup_registers" { $$3 = sprintf("%.1f", $$3 + 2.0) } { print }' $(FINAL_REPORT_shift) \
	  > $(HANDOFF_DAMAGED)/check/final_shift_moved.txt
	@MODE=shift CORNER=slow VIEWS=$(HANDOFF) RESULT=$(HANDOFF_DAMAGED)/check/timing_moved.txt \
	  REFERENCE=$(HANDOFF_DAMAGED)/check/final_shift_moved.txt LIBERTY="$(KIT_LIBERTY_slow)" \
	  $(TIMER) scripts/read_back_timing.tcl > $(HANDOFF_DAMAGED)/check/timing_moved.log 2>&1; \
	  test $$? -ne 0 || { echo "readback passed against a reference whose setup was moved by 2 ps"; exit 1; }
	@ROLE=model MODE=func CORNER=fast VIEWS=$(HANDOFF_DAMAGED)/views WORK_DIR=$(HANDOFF_DAMAGED)/check/func_fast \
	  TABLE=$(READ_BACK)/ports_func_fast.txt RESULT=$(HANDOFF_DAMAGED)/check/model_func_fast.txt KIT_LEF="$(KIT_LEF)" \
	  DRIVER_LIBERTY=$(DRIVER_LIBERTY_fast) $(LAYOUT) scripts/read_back_model.tcl > $(HANDOFF_DAMAGED)/check/model_func_fast.log 2>&1; \
	  test $$? -ne 0 || { echo "readback passed a fast model written with both corners loaded"; exit 1; }
	@ROLE=model MODE=shift CORNER=slow VIEWS=$(HANDOFF_DAMAGED)/views WORK_DIR=$(HANDOFF_DAMAGED)/check/shift_slow \
	  TABLE=$(READ_BACK)/ports_shift_slow.txt RESULT=$(HANDOFF_DAMAGED)/check/model_shift_slow.txt KIT_LEF="$(KIT_LEF)" \
	  DRIVER_LIBERTY=$(DRIVER_LIBERTY_slow) $(LAYOUT) scripts/read_back_model.tcl > $(HANDOFF_DAMAGED)/check/model_shift_slow.log 2>&1; \
	  test $$? -ne 0 || { echo "readback passed a cut model"; exit 1; }
	@$(PYTHON_EXE) scripts/read_back_gds.py $(HANDOFF_DAMAGED)/views/$(DESIGN).gds $(HANDOFF_DAMAGED)/views/$(DESIGN).lef \
	  $(HANDOFF_DAMAGED)/check/gds.txt > $(HANDOFF_DAMAGED)/check/gds.log 2>&1; \
	  test $$? -ne 0 || { echo "readback passed a cut stream"; exit 1; }
	@missed=0; while read -r line; do \
	  grep -q "^readback: $$line" $(HANDOFF_DAMAGED)/check/*.log || { echo "readback missed: $$line"; missed=1; }; \
	done < tests/cases/handoff_bad.expect; \
	grep -h "^readback: FAIL" $(HANDOFF_DAMAGED)/check/*.log; \
	test $$missed -eq 0 && echo "readback: every damage found"

# The abstract's pins and size against release 6.0's pin table (release 1.3's pins scaled
# with the outline, supply pins by the grid's rule), and the supply metal against release
# 6.0's grid stage (tables in tests/reference)
.PHONY: check-lef-pins check-lef-pins-bad check-supply-metal check-supply-metal-bad ir-top-vias
PINS_REFERENCE := tests/reference/release_6.0_pins.txt
SUPPLY_REFERENCE := tests/reference/release_6.0_supply.txt

check-lef-pins: $(HANDOFF)/$(DESIGN).lef
	@python3 scripts/compare_lef_pins.py $(PINS_REFERENCE) $<

# The same comparison against a copy with one supply pin shape moved by 5 nm, which must fail
check-lef-pins-bad: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(BUILD)/lef_pins_bad
	@sed '/PIN VDD/,/END VDD/ s/RECT  16.76 2.151 18.36/RECT  16.765 2.151 18.365/' $< > $(BUILD)/lef_pins_bad/$(DESIGN).lef
	@python3 scripts/compare_lef_pins.py $(PINS_REFERENCE) $(BUILD)/lef_pins_bad/$(DESIGN).lef \
	  > $(BUILD)/lef_pins_bad/compare.log 2>&1; \
	  status=$$?; grep "FAIL VDD differs" $(BUILD)/lef_pins_bad/compare.log; \
	  test $$status -ne 0 && grep -q "FAIL VDD differs" $(BUILD)/lef_pins_bad/compare.log \
	  && echo "lef pins: the moved supply pin was found"

check-supply-metal: $(BUILD)/final.def
	@python3 scripts/compare_supply.py $(SUPPLY_REFERENCE) $<

# The same comparison against a copy with one M6 strap moved by 48 nm, which must fail
check-supply-metal-bad: $(BUILD)/final.def
	@mkdir -p $(BUILD)/supply_metal_bad
	@sed '0,/NEW M6 288 + SHAPE STRIPE ( 2892 108732 )/s//NEW M6 288 + SHAPE STRIPE ( 2892 108780 )/' $< \
	  > $(BUILD)/supply_metal_bad/final.def
	@python3 scripts/compare_supply.py $(SUPPLY_REFERENCE) $(BUILD)/supply_metal_bad/final.def \
	  > $(BUILD)/supply_metal_bad/compare.log 2>&1; \
	  status=$$?; grep "FAIL VDD" $(BUILD)/supply_metal_bad/compare.log; \
	  test $$status -ne 0 && grep -q "FAIL VDD M6: 20 shapes against 20, same count, other shapes" \
	  $(BUILD)/supply_metal_bad/compare.log && echo "supply metal: the moved M6 strap was found"

# The drop with each rail fed through one via on each M9 strap at every 21.6 um, as a top
# grid would feed it, beside the sign-off's ideal feed along the whole strap
ir-top-vias: $(BUILD)/final.def $(BUILD)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_grid_vias.toml -D layout_build=$(BUILD) --only ir --out build/signoff/$(notdir $(BUILD))-grid-vias
	@$(MAKE) --no-print-directory report-ir-layers ir-maps IR_RUN=build/signoff/$(notdir $(BUILD))-grid-vias \
	  IR_MAP_DIR=$(BUILD)/reports/ir_map_vias

# Port slack of the functional hand-off views in OpenSTA and in the layout tool, one
# session a timer and corner, compared by port group. The views are not prerequisites,
# so the report times whatever stands in $(HANDOFF) and never starts the layout.
.PHONY: report-reference-pin report-reference-pin-bad
REFERENCE_PIN := $(BUILD)/reference_pin
REFERENCE_PIN_RESULTS := $(foreach corner,$(HANDOFF_CORNERS),$(REFERENCE_PIN)/sta_$(corner).txt $(REFERENCE_PIN)/layout_$(corner).txt)
REFERENCE_PIN_TIMER_sta = $(TIMER)
REFERENCE_PIN_TIMER_layout = KIT_LEF="$(KIT_LEF)" $(LAYOUT)

# Time the views in one session; $(1) is the timer, $(2) the corner, $(3) the folder, $(4) the SDC
define reference_pin_session
@mkdir -p $(3)
@echo "reference pin: $(1) at $(2), log $(3)/$(1)_$(2).log"
@TIMER_NAME=$(1) CORNER=$(2) VIEWS=$(HANDOFF) SDC=$(4) RESULT=$(3)/$(1)_$(2).txt LIBERTY="$(KIT_LIBERTY_$(2))" \
  $(REFERENCE_PIN_TIMER_$(1)) scripts/reference_pin_slack.tcl > $(3)/$(1)_$(2).log 2>&1; \
  status=$$?; grep "^reference pin:" $(3)/$(1)_$(2).log; \
  test $$status -eq 0 && test -s $(3)/$(1)_$(2).txt || { tail -n 20 $(3)/$(1)_$(2).log; exit 1; }
endef

define reference_pin_rules
$(REFERENCE_PIN)/$(1)_$(2).txt: scripts/reference_pin_slack.tcl FORCE
	$$(call reference_pin_session,$(1),$(2),$(REFERENCE_PIN),$(HANDOFF)/$(DESIGN)_func.sdc)
endef
$(foreach timer,sta layout,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call reference_pin_rules,$(timer),$(corner)))))

report-reference-pin: $(REFERENCE_PIN_RESULTS) scripts/compare_reference_pin.py
	@mkdir -p $(BUILD)/reports
	@$(PYTHON_EXE) scripts/compare_reference_pin.py $(REFERENCE_PIN) $(BUILD)/reports/reference_pin.txt

# The comparison on three bad inputs, each of which must fail with its line: an SDC without
# the frame's output delays timed in OpenSTA, a missing session and an unreadable line
REFERENCE_PIN_BAD := $(BUILD)/reference_pin_bad
report-reference-pin-bad: $(REFERENCE_PIN_RESULTS) scripts/compare_reference_pin.py tests/cases/reference_pin_bad.expect
	@rm -rf $(REFERENCE_PIN_BAD) && mkdir -p $(REFERENCE_PIN_BAD)/no_output_delay $(REFERENCE_PIN_BAD)/no_session $(REFERENCE_PIN_BAD)/unreadable
	@grep -v '^set_output_delay .*get_ports {dtc_' $(HANDOFF)/$(DESIGN)_func.sdc > $(REFERENCE_PIN_BAD)/no_output_delay.sdc
	$(call reference_pin_session,sta,slow,$(REFERENCE_PIN_BAD)/no_output_delay,$(REFERENCE_PIN_BAD)/no_output_delay.sdc)
	@cp $(REFERENCE_PIN)/layout_slow.txt $(REFERENCE_PIN)/sta_fast.txt $(REFERENCE_PIN)/layout_fast.txt $(REFERENCE_PIN_BAD)/no_output_delay/
	@cp $(REFERENCE_PIN_RESULTS) $(REFERENCE_PIN_BAD)/no_session/
	@rm $(REFERENCE_PIN_BAD)/no_session/layout_fast.txt
	@cp $(REFERENCE_PIN_RESULTS) $(REFERENCE_PIN_BAD)/unreadable/
	@sed -i '1s/ [^ ]*$$/ n\/a/' $(REFERENCE_PIN_BAD)/unreadable/layout_fast.txt
	@for case in no_output_delay no_session unreadable; do \
	  $(PYTHON_EXE) scripts/compare_reference_pin.py $(REFERENCE_PIN_BAD)/$$case $(REFERENCE_PIN_BAD)/$$case/report.txt \
	    > $(REFERENCE_PIN_BAD)/$$case.log 2>&1; \
	  status=$$?; grep -m 3 "FAIL" $(REFERENCE_PIN_BAD)/$$case.log; \
	  test $$status -ne 0 || { echo "reference pin: the comparison passed the $$case case"; exit 1; }; \
	  test ! -e $(REFERENCE_PIN_BAD)/$$case/report.txt || { echo "reference pin: the $$case case wrote a report"; exit 1; }; \
	done
	@missing=0; while IFS= read -r line; do \
	  grep -qF "reference pin: FAIL $$line" $(REFERENCE_PIN_BAD)/*.log || { echo "reference pin comparison missed: $$line"; missing=1; }; \
	done < tests/cases/reference_pin_bad.expect; \
	test $$missing -eq 0 && echo "reference pin: every bad input failed as it must"
