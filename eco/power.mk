# Release 1.2: power recovery ECO on release 1.1's final layout

POWER_BUILD := build/$(DESIGN)_power
POWER_CONFIG := signoff/$(DESIGN)_power.toml
POWER_SCRIPTS := eco/power.tcl eco/power_procs.tcl flow/common.tcl flow/corners.tcl flow/clock_procs.tcl \
  flow/eco_procs.tcl flow/clock_plan.txt
POWER_MEASURES ?= threshold

# The sign-off's extraction and power of release 1.1, with which the ECO times the layout and
# orders its swaps
POWER_START_RUN := build/signoff/$(DESIGN)-grid-power-start
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER_BUILD) CONFIG=$(POWER_CONFIG) FROZEN_LAYOUT=1 BACKEND_STAGES=

.PHONY: power power-signoff check-lef-pins-power check-supply-metal-power check-supply-metal-power-bad

ifeq ($(BUILD),build/$(DESIGN))

$(POWER_START_RUN)/parasitics/SS.spef: $(GRID_BUILD)/final.def
	@echo "sign-off: parasitics and power of release 1.1, log $(POWER_START_RUN).log"
	@mkdir -p $(POWER_START_RUN)
	@signoff run $(GRID_CONFIG) --only parasitics,power --out $(POWER_START_RUN) > $(POWER_START_RUN).log 2>&1; \
	  tail -n 1 $(POWER_START_RUN).log; test -s $@ && test -s $(POWER_START_RUN)/power/instances.tsv

$(POWER_BUILD)/power.digest: $(GRID_BUILD)/final.def FORCE
	$(call digest,$@,$(POWER_SCRIPTS) $(FUNC_SDC) $(GRID_BUILD)/final.def $(GRID_BUILD)/synth.v,$(POWER_MEASURES) $(TOOL_VERSIONS))

# A new ECO layout clears every view and report made from the one before
$(POWER_BUILD)/final.def: $(POWER_BUILD)/power.digest $(POWER_START_RUN)/parasitics/SS.spef scripts/check_stage.tcl
	@echo "layout: power ECO ($(POWER_MEASURES)) on $(GRID_BUILD)/final.odb, log $(POWER_BUILD)/logs/power.log"
	@find $(POWER_BUILD) -mindepth 1 -maxdepth 1 ! -name power.digest ! -name logs -exec rm -rf {} +
	@mkdir -p $(POWER_BUILD)/logs $(POWER_BUILD)/reports
	@cp $(GRID_BUILD)/synth.v $(POWER_BUILD)/synth.v
	@cp $(GRID_BUILD)/reports/scan_chains.txt $(POWER_BUILD)/reports/scan_chains.txt
	@BUILD_DIR=$(POWER_BUILD) START_DIR=$(GRID_BUILD) START_PARASITICS=$(POWER_START_RUN)/parasitics/SS.spef \
	  START_POWER=$(POWER_START_RUN)/power/instances.tsv \
	  POWER_MEASURES="$(POWER_MEASURES)" NETLIST=$(POWER_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	  $(LAYOUT) eco/power.tcl > $(POWER_BUILD)/logs/power.log 2>&1 || { tail -n 30 $(POWER_BUILD)/logs/power.log; exit 1; }
	@grep -A30 "^power ECO: changes" $(POWER_BUILD)/logs/power.log | grep "^  \|^power ECO:"
	@BUILD_DIR=$(POWER_BUILD) NETLIST=$(POWER_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) STAGE=final \
	  $(LAYOUT) scripts/check_stage.tcl > $(POWER_BUILD)/logs/final.check.log 2>&1 || { grep "^check:" $(POWER_BUILD)/logs/final.check.log || tail -n 30 $(POWER_BUILD)/logs/final.check.log; exit 1; }
	@grep "^check:" $(POWER_BUILD)/logs/final.check.log

# The same views as the supply ECO's: parasitics, shift timing, GDS and hand-off views
power: $(POWER_BUILD)/final.def
	@$(POWER_MAKE) grid-views

handoff: power

endif

# The whole sign-off of the power ECO's layout and the project's own checks on it
power-signoff:
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory report-integration || status=1; \
	$(MAKE) --no-print-directory report-paths || status=1; \
	$(MAKE) --no-print-directory handoff-selftest || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-lef-pins-power || status=1; \
	$(MAKE) --no-print-directory check-supply-metal-power check-supply-metal-power-bad || status=1; \
	$(MAKE) --no-print-directory report-power-breakdown POWER_RUN=build/signoff/$(DESIGN)-power || status=1; \
	$(MAKE) --no-print-directory report-ir-layers ir-maps IR_RUN=build/signoff/$(DESIGN)-power || status=1; \
	exit $$status

# The ECO's abstract must keep release 1.1's outline and every pin shape
check-lef-pins-power:
	@python3 scripts/compare_lef_pins.py $(GRID_BUILD)/handoff/$(DESIGN).lef $(POWER_BUILD)/handoff/$(DESIGN).lef

# Release 1.1's supply metal, unchanged
check-supply-metal-power:
	@python3 scripts/compare_supply.py $(GRID_BUILD)/final.def $(POWER_BUILD)/final.def --exact

# The same comparison against release 1.0's supply metal, which lacks the supply ECO's straps
check-supply-metal-power-bad:
	@mkdir -p $(POWER_BUILD)/supply_metal_bad
	@python3 scripts/compare_supply.py $(RELEASE_BUILD)/final.def $(POWER_BUILD)/final.def --exact \
	  > $(POWER_BUILD)/supply_metal_bad/compare.log 2>&1; \
	  status=$$?; tail -n 1 $(POWER_BUILD)/supply_metal_bad/compare.log; \
	  test $$status -ne 0 && grep -q "^supply metal: FAIL VDD: 1 x 'M8" $(POWER_BUILD)/supply_metal_bad/compare.log \
	  && echo "supply metal: release 1.0's missing straps were found"
