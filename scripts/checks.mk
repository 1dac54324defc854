# Own sign-off checks

include tools/checks_tools.mk

DESIGN ?= piedmont
BUILD ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4

# Judge the furthest layout that exists: final, then routed, then placed
CHECK_STAGE ?= $(or $(basename $(notdir $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/route.def)))),detail_place)
CHECK_DEF = $(BUILD)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(wildcard $(BUILD)/$(CHECK_STAGE).spef)
CHECK_NETLIST = $(CHECK_DIR)/$(CHECK_STAGE).v
CHAIN_REPORT := $(BUILD)/reports/scan_chains.txt
CELL_MODELS := $(CHECK_DIR)/cells/models.done

CHECK_ENV = THREADS=$(CHECK_THREADS) FOUR_STATE_SIM="$(FOUR_STATE_SIM)" ACTIVITY_BUILD="$(ACTIVITY_BUILD)" \
  LAYOUT_COMMAND="$(LAYOUT)"

.PHONY: check-netlist check-own check-own-bad check-utilization check-slvt check-power check-scan-shift check-four-state \
  check-gating check-gating-bad check-reset-write check-reset-write-bad check-lut-ram check-lut-ram-bad \
  check-lut-banks check-lut-banks-bad check-lut-tx-on

check-own: check-utilization check-slvt check-scan-shift check-four-state check-power check-power-goals check-power-goals-bad

# Run a layout script on a DEF; $(1) is the check's name, $(2) the DEF, $(3) the log.
# The verdict line is required, so a crash or an unread DEF fails.
define layout_check
@mkdir -p $(dir $(3))
@DEF=$(2) $(LAYOUT) scripts/check_$(1).tcl > $(3) 2>&1; status=$$?; \
  grep "^$(1):" $(3) || tail -n 20 $(3); \
  test $$status -eq 0 && grep -q "^$(1): PASS" $(3)
endef

check-utilization:
	$(call layout_check,utilization,$(CHECK_DEF),$(CHECK_DIR)/utilization.log)

check-slvt:
	$(call layout_check,slvt,$(CHECK_DEF),$(CHECK_DIR)/slvt.log)

# Kit cell models in every threshold flavour, outside the repository
$(CELL_MODELS): scripts/kit_cell_models.sh
	@bash scripts/kit_cell_models.sh $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(dir $@)
	@touch $@

# Simulation netlist of the layout under check. The layout is not a prerequisite,
# so these checks never start a layout stage; they judge what is there.
check-netlist:
	@test -f $(CHECK_DEF) || { echo "netlist: FAIL no layout at $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@if [ ! -f $(CHECK_NETLIST) ] || [ $(CHECK_DEF) -nt $(CHECK_NETLIST) ]; then \
	  DEF=$(CHECK_DEF) NETLIST_OUT=$(CHECK_NETLIST) $(LAYOUT) scripts/write_sim_netlist.tcl \
	    > $(CHECK_DIR)/$(CHECK_STAGE).netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/$(CHECK_STAGE).netlist.log; rm -f $(CHECK_NETLIST); exit 1; }; \
	  grep "^netlist:" $(CHECK_DIR)/$(CHECK_STAGE).netlist.log; \
	fi

check-scan-shift: check-netlist $(CELL_MODELS)
	@$(CHECK_ENV) python3 scripts/check_scan_shift.py --chains $(CHAIN_REPORT) --netlist $(CHECK_NETLIST) \
	  --cells $(CHECK_DIR)/cells --work $(CHECK_DIR)/scan_shift

# The RTL of the four-state run: the frozen design's, or an ECO's patched copy
FOUR_STATE_RTL ?= rtl

check-four-state: $(CELL_MODELS)
	@$(CHECK_ENV) python3 scripts/check_four_state.py --rtl-dir $(FOUR_STATE_RTL) --cells $(CHECK_DIR)/cells \
	  --work $(CHECK_DIR)/four_state

check-power: check-netlist $(CELL_MODELS)
	@$(CHECK_ENV) python3 scripts/check_power.py --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --cells $(CHECK_DIR)/cells --work $(CHECK_DIR)/power

# Power limits by the project's check: standard cells at most 37.97 mW (the specification's
# figure for this check) and the total with the SRAMs at most release 3.0's by the same check
# (run 27's layout)
POWER_CELLS_MAX ?= 37.97
POWER_TOTAL_MAX ?= 70.76

.PHONY: check-power-goals check-power-goals-bad

check-power-goals:
	@python3 scripts/check_power_goals.py $(CHECK_DIR)/power/power.txt --cells-max $(POWER_CELLS_MAX) \
	  --total-max $(POWER_TOTAL_MAX)

# The same goals on a copy of the figures with the total raised to 80 mW, which must fail
check-power-goals-bad:
	@mkdir -p $(CHECK_DIR)/power_goals_bad
	@test -f $(CHECK_DIR)/power/power.txt || { echo "power goals: no figures, run make check-power first"; exit 1; }
	@sed 's/^total_mw .*/total_mw 80.0000/' $(CHECK_DIR)/power/power.txt > $(CHECK_DIR)/power_goals_bad/power.txt
	@python3 scripts/check_power_goals.py $(CHECK_DIR)/power_goals_bad/power.txt --cells-max $(POWER_CELLS_MAX) \
	  --total-max $(POWER_TOTAL_MAX) > $(CHECK_DIR)/power_goals_bad/check.log 2>&1; \
	  status=$$?; grep "FAIL" $(CHECK_DIR)/power_goals_bad/check.log; \
	  test $$status -ne 0 && grep -q "FAIL total with the SRAMs 80.000 mW" $(CHECK_DIR)/power_goals_bad/check.log \
	  && echo "power goals: the raised total was found"

# Full load on the testbench's saturating stream beside the workload, reported and not judged
.PHONY: report-power-saturating

report-power-saturating: check-netlist $(CELL_MODELS)
	@$(CHECK_ENV) python3 scripts/check_power.py --saturating --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --cells $(CHECK_DIR)/cells --work $(CHECK_DIR)/power_saturating

# Idle and full load of the same layout with clk_dp at 1228.8 MHz, release 2.0's clock
.PHONY: report-power-1228

report-power-1228: check-netlist $(CELL_MODELS)
	@$(CHECK_ENV) python3 scripts/check_power.py --period-ns 0.8138 --def $(CHECK_DEF) --netlist $(CHECK_NETLIST) \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --cells $(CHECK_DIR)/cells --work $(CHECK_DIR)/power_1228

# Each check on a bad input must fail with the expected line; power reuses the activity of check-power
check-own-bad: check-netlist $(CELL_MODELS)
	@$(CHECK_ENV) bash scripts/check_bad_inputs.sh $(CHECK_DIR) $(CHECK_DEF) $(CHECK_NETLIST) $(CHAIN_REPORT)

# Gated-clock edge counts in each phase, on the RTL of design.json
check-gating:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/gating/check_gating.sh $(CHECK_DIR)/gating

# The same check on copies of the project with one gate held open, which must fail at that gate
check-gating-bad:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/gating/check_gating_bad.sh $(CHECK_DIR)/gating_bad

# hresetn in each clk_dp cycle of a register write and of a LEVEL_SAT clear, on the RTL of design.json
check-reset-write:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/reset_write/check_reset_write.sh $(CHECK_DIR)/reset_write

# The same check on a copy whose NCO_FCW write hresetn corrupts, which must fail there
check-reset-write-bad:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/reset_write/check_reset_write_bad.sh $(CHECK_DIR)/reset_write_bad

# The banked LUT wrapper against release 3.0's single macro, on a random access stream
check-lut-ram:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/lut_ram/check_lut_ram.sh $(CHECK_DIR)/lut_ram

# The same check on copies with a faulty wrapper, which must fail at the fault's result
check-lut-ram-bad:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/lut_ram/check_lut_ram_bad.sh $(CHECK_DIR)/lut_ram_bad

# Frames against the model across bank changes, LUT commits and the first commits after each reset
check-lut-banks:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/lut_banks/check_lut_banks.sh $(CHECK_DIR)/lut_banks

# The same check on copies with a faulty wrapper, which must fail at the fault's result
check-lut-banks-bad:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/lut_banks/check_lut_banks_bad.sh $(CHECK_DIR)/lut_banks_bad

# The interface's margin from a LUT commit's write to the first valid sample of a burst that meets it
check-lut-tx-on:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/lut_banks/check_lut_tx_on.sh $(CHECK_DIR)/lut_tx_on

# Worst paths and clock gate enables of the routed layout, in both modes. A placed stage
# (PATHS_STAGE=detail_place) is timed on its estimate, in the functional mode only.
PATHS_STAGE ?= final
PATHS_MODES ?= func shift
PATHS_ENV = BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) STAGE=$(PATHS_STAGE)

.PHONY: report-paths report-paths-bad

report-paths:
	@mkdir -p $(BUILD)/logs
	@$(PATHS_ENV) MODES="$(PATHS_MODES)" $(LAYOUT) scripts/report_paths.tcl > $(BUILD)/logs/report_paths.log 2>&1; \
	  status=$$?; grep "^timing \|^session \|^paths: " $(BUILD)/logs/report_paths.log; \
	  test -s $(BUILD)/reports/paths.txt || { grep -q "^paths: " $(BUILD)/logs/report_paths.log || tail -n 20 $(BUILD)/logs/report_paths.log; exit 1; }; \
	  echo "paths: report in $(BUILD)/reports/paths.txt"; exit $$status

# Placed setup at SS by unit, with the decision loop, lane SRAM and port paths
.PHONY: report-units

report-units: $(BUILD)/detail_place.def
	@BUILD_DIR=$(BUILD) $(LAYOUT) scripts/report_units.tcl > $(BUILD)/logs/report_units.log 2>&1 || { tail -n 20 $(BUILD)/logs/report_units.log; exit 1; }
	@echo "units: report in $(BUILD)/reports/units.txt"

# Standard-cell area by stage, unit, class and drive, from the databases of this folder
AREA_STAGES ?= floorplan scan_swap global_place detail_place cts shift_clock route eco final
AREA_SLACK ?= $(BUILD)/reports/power_classes/cells.tsv
.PHONY: report-area

report-area:
	@mkdir -p $(BUILD)/reports/area
	@for stage in $(AREA_STAGES); do \
	  echo "area: cells of $$stage"; \
	  STAGE=$$stage OUT_FILE=$(BUILD)/reports/area/$$stage.tsv BUILD_DIR=$(BUILD) \
	    $(LAYOUT) scripts/report_area_cells.tcl > $(BUILD)/reports/area/$$stage.log 2>&1 \
	    || { tail -n 20 $(BUILD)/reports/area/$$stage.log; exit 1; }; \
	done
	@STAGE=floorplan OUT_FILE=$(BUILD)/reports/area/dead_registers.tsv BUILD_DIR=$(BUILD) \
	  $(LAYOUT) scripts/report_dead_registers.tcl > $(BUILD)/reports/area/dead_registers.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reports/area/dead_registers.log; exit 1; }
	@grep "^dead: " $(BUILD)/reports/area/dead_registers.log
	@python3 scripts/report_area.py $(BUILD)/reports/area --stages "$(AREA_STAGES)" \
	  $(if $(wildcard $(AREA_SLACK)),--slack $(AREA_SLACK)) --out $(BUILD)/reports/area.txt

# The path report against exceptions on two gate enables: it must fail and name both
report-paths-bad:
	@rm -rf $(BUILD)/paths_bad && mkdir -p $(BUILD)/paths_bad
	@$(PATHS_ENV) MODES=func FUNC_SDC=tests/cases/paths_exception.sdc OUT_DIR=$(BUILD)/paths_bad \
	  $(LAYOUT) scripts/report_paths.tcl > $(BUILD)/paths_bad/report.log 2>&1; \
	  status=$$?; test $$status -ne 0 || { echo "path report passed exceptions on gate enables"; exit 1; }
	@missing=0; while IFS= read -r line; do \
	  grep -qxF "$$line" $(BUILD)/paths_bad/paths.txt || { echo "path report missed: $$line"; missing=1; }; \
	done < tests/cases/paths_exception.expect; \
	test $$missing -eq 0 && echo "path report: both exceptions on gate enables found"

# Supply drop by layer, from the IR files of a sign-off run, at the worst pin and at the
# places that the floorplan document names
IR_RUN ?= build/signoff/$(DESIGN)
IR_PLACES := obs_sram=6.34,19.104;vdd_bottom_row=13.80,3.51;vss_top_row=128.93,112.32;lane1_lut=119.496,73.44

.PHONY: report-ir-layers

report-ir-layers:
	@python3 scripts/report_ir_layers.py $(IR_RUN)/ir --places "$(IR_PLACES)"

# Pictures of each rail's drop from the same IR files
IR_MAP_DIR ?= $(BUILD)/reports/ir_map
IR_TITLE ?= $(DESIGN), static IR drop

.PHONY: ir-maps

ir-maps:
	@python3 scripts/ir_map.py $(IR_RUN)/ir $(IR_MAP_DIR) --def $(IR_RUN)/layout/final.def --title "$(IR_TITLE)"
	@for rail in VDD VSS; do \
	  convert $(IR_MAP_DIR)/ir_$$rail.png -set comment "Generated by scripts/ir_map.py from a sign-off run's IR files" \
	    -define png:exclude-chunk=date,time $(IR_MAP_DIR)/ir_$$rail.png || exit 1; \
	done

# Standard-cell power by class, region and threshold voltage, from the power and parasitics
# of a sign-off run on this folder's final layout, with the regions of release 1.0's floorplan
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_MARGIN ?= 15

.PHONY: report-power-breakdown

report-power-breakdown:
	@mkdir -p $(BUILD)/reports/power_classes
	@THREADS=$(CHECK_THREADS) BUILD_DIR=$(BUILD) SPEF=$(POWER_RUN)/parasitics/SS.spef \
	  FLOORPLAN=build/$(DESIGN)/reports/floorplan.txt OUT_DIR=$(BUILD)/reports/power_classes \
	  $(LAYOUT) scripts/report_power_classes.tcl > $(BUILD)/reports/power_classes/classes.log 2>&1; \
	  grep "^classes:" $(BUILD)/reports/power_classes/classes.log; \
	  grep -q "^classes: done" $(BUILD)/reports/power_classes/classes.log
	@python3 scripts/report_power_breakdown.py $(POWER_RUN) $(BUILD)/reports/power_classes \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --margin $(POWER_MARGIN) --out $(BUILD)/reports/power_breakdown.txt

# Worst setup at SS into the decision loop's registers and at the I/Q and frame ports, timed
# in OpenSTA on the hand-off netlist with a sign-off run's parasitics
LOOP_RUN ?= build/signoff/$(DESIGN)
.PHONY: report-loop

report-loop:
	@mkdir -p $(BUILD)/reports
	@VIEWS=$(BUILD)/handoff SPEF=$(LOOP_RUN)/parasitics/SS.spef OUT_FILE=$(BUILD)/reports/loop.txt \
	  LIBERTY="$(KIT_LIBERTY_slow)" sta -no_init -exit scripts/report_loop.tcl > $(BUILD)/logs/report_loop.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/report_loop.log; exit 1; }
	@cat $(BUILD)/reports/loop.txt
