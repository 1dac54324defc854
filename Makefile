# Piedmont-RFPWM build

DESIGN := piedmont
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
THREADS := 8
DPD_DEPTH := 3

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

include tools/tools.mk
include scripts/checks.mk
include tb/bench.mk
include tests/shaping/shaping.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place detail equivalence early check-floorplan check-floorplan-bad check-chains model-selftest check-selftest check-grid equivalence-selftest bench test signoff clean FORCE

all: place

# Write $(1) from the content of files $(2) and the words $(3), touching it only when they change
define digest
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.digest: FORCE
	$(call digest,$@,tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(RTL) $(LIBERTY),$(DPD_DEPTH) $(TOOL_VERSIONS))

$(BUILD)/synth.v: $(BUILD)/synth.digest
	@echo "synthesis: DPD_DEPTH=$(DPD_DEPTH), log $(BUILD)/synth.log"
	@$(SYNTHESIZE) $(BUILD) $(DPD_DEPTH) $(THREADS) > $(BUILD)/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth.log; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)" $(BUILD)/synth.log | cut -c 1-240
	@python3 scripts/unit_cells.py $@ > $(BUILD)/unit_cells.txt
	@cat $(BUILD)/unit_cells.txt

# Layout stages, each from the database of the one before
LAYOUT_ENV = BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(THREADS)

STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place
PREVIOUS_floorplan := $(BUILD)/synth.v
PREVIOUS_pdn := $(BUILD)/floorplan.def
PREVIOUS_scan_swap := $(BUILD)/pdn.def
PREVIOUS_global_place := $(BUILD)/scan_swap.def
PREVIOUS_scan_stitch := $(BUILD)/global_place.def
PREVIOUS_detail_place := $(BUILD)/scan_stitch.def

# Every file under flow/ that a stage script names is an input of that stage
stage_files = $(sort flow/common.tcl flow/$(1).tcl $(shell grep -ho 'flow/[A-Za-z0-9_]*\.[a-z]*' flow/$(1).tcl 2>/dev/null))

define stage_rules
$(BUILD)/$(1).digest: $(PREVIOUS_$(1)) FORCE
	$$(call digest,$$@,$$(call stage_files,$(1)) scripts/check_stage.tcl $(FUNC_SDC) $(PREVIOUS_$(1)),$(TOOL_VERSIONS))

$(BUILD)/$(1).def: $(BUILD)/$(1).digest
	@echo "layout: $(1), log $(BUILD)/logs/$(1).log"
	@mkdir -p $(BUILD)/logs
	@$$(LAYOUT_ENV) $$(LAYOUT) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }
	@$$(LAYOUT_ENV) STAGE=$(1) $$(LAYOUT) scripts/check_stage.tcl > $(BUILD)/logs/$(1).check.log 2>&1 || { grep "^check:" $(BUILD)/logs/$(1).check.log || tail -n 30 $(BUILD)/logs/$(1).check.log; exit 1; }
	@grep "^check:" $(BUILD)/logs/$(1).check.log
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

floorplan: $(BUILD)/scan_swap.def
place: $(BUILD)/scan_stitch.def
detail: $(BUILD)/detail_place.def

# The legal placement is what the checks below judge
PLACED := detail_place

# Equivalence of the placed, stitched netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence.digest: $(BUILD)/$(PLACED).def FORCE
	$(call digest,$@,tools/equivalence.sh tools/tools.mk scripts/equivalence_netlist.tcl $(RTL) $(EQUIV_LIBERTY) $(BUILD)/$(PLACED).def $(BUILD)/synth.v,$(DPD_DEPTH) $(TOOL_VERSIONS))

$(BUILD)/equivalence/passed: $(BUILD)/equivalence.digest
	@rm -f $@
	@BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(EQUIVALENCE) $(PLACED) $(BUILD)/equivalence $(DPD_DEPTH)
	@touch $@

# Sign-off checks of the constraints on the placed design, in both modes
early: $(BUILD)/$(PLACED).def
	signoff run $(CONFIG) --early $< --out build/signoff/$(DESIGN).early

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/$(PLACED).def
	@mkdir -p $(BUILD)/logs
	@$(LAYOUT_ENV) DEF=$< $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 || { grep -v "^read \|^\[INFO" $(BUILD)/logs/check_floorplan.log | tail -n 30; exit 1; }
	@grep -v "^read \|^\[INFO" $(BUILD)/logs/check_floorplan.log | tail -n 20

# Scan chains of the clock tree stage, which stitches them again, and of the final layout
check-chains: $(BUILD)/cts.def $(BUILD)/final.def
	@mkdir -p $(BUILD)/logs
	@for stage in cts final; do \
	  $(LAYOUT_ENV) DEF=$(BUILD)/$$stage.def ONLY=scan_chains $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/logs/check_chains_$$stage.log 2>&1 \
	    || { grep -v "^read \|^\[INFO" $(BUILD)/logs/check_chains_$$stage.log | tail -n 10; exit 1; }; \
	  grep "scan_chains\|floorplan check:" $(BUILD)/logs/check_chains_$$stage.log; \
	done

# Floorplan check against a layout that breaks every target
check-floorplan-bad:
	@mkdir -p $(BUILD)/logs
	@$(LAYOUT_ENV) DEF=tests/cases/floorplan_bad.def FLOW_DIR=tests/cases $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; \
	  status=$$?; test $$status -ne 0 || { echo "floorplan check passed a bad layout"; exit 1; }
	@missing=0; while read -r line; do \
	  grep -q "^$$line" $(BUILD)/logs/check_floorplan_bad.log || { echo "floorplan check missed: $$line"; missing=1; }; \
	done < tests/cases/floorplan_bad.expect; test $$missing -eq 0 && echo "floorplan check: every fault of the bad layout found"

# Reference model self-test
model-selftest:
	@bash tests/model/run_selftest.sh

# Stage check against a damaged grid stage and constraints that match nothing
check-selftest: $(BUILD)/pdn.def
	@rm -rf $(BUILD)/damaged && mkdir -p $(BUILD)/damaged
	@$(LAYOUT_ENV) DAMAGED_DIR=$(BUILD)/damaged $(LAYOUT) tests/cases/stage_bad.tcl > $(BUILD)/damaged/damage.log 2>&1 || { tail -n 20 $(BUILD)/damaged/damage.log; exit 1; }
	@$(LAYOUT_ENV) BUILD_DIR=$(BUILD)/damaged SDC=tests/cases/stage_bad.sdc STAGE=pdn $(LAYOUT) scripts/check_stage.tcl > $(BUILD)/damaged/check.log 2>&1; \
	  status=$$?; grep "^check:" $(BUILD)/damaged/check.log; \
	  test $$status -ne 0 || { echo "stage check passed a damaged stage"; exit 1; }
	@grep -o "^check: FAIL [a-z_]* [a-z]*" $(BUILD)/damaged/check.log | sed 's/^check: //' | diff tests/cases/stage_bad.expect - \
	  && echo "stage check: every damage found"

# Supply metal of the grid stage against release 6.0's
check-grid: $(BUILD)/pdn.def
	@python3 scripts/compare_supply.py $(SUPPLY_REFERENCE) $<

# Equivalence against a placed netlist with one gate changed, which must differ
equivalence-selftest: $(BUILD)/$(PLACED).def
	@rm -rf $(BUILD)/damaged_equivalence && mkdir -p $(BUILD)/damaged_equivalence
	@$(LAYOUT_ENV) DAMAGED_DIR=$(BUILD)/damaged_equivalence $(LAYOUT) tests/cases/equivalence_bad.tcl \
	  > $(BUILD)/damaged_equivalence/damage.log 2>&1 || { tail -n 20 $(BUILD)/damaged_equivalence/damage.log; exit 1; }
	@grep "^damaged:" $(BUILD)/damaged_equivalence/damage.log
	@BUILD_DIR=$(BUILD)/damaged_equivalence HINTS_DIR=$(BUILD)/synth_stages THREADS=$(THREADS) \
	  $(EQUIVALENCE) $(PLACED) $(BUILD)/damaged_equivalence/equivalence $(DPD_DEPTH); \
	  status=$$?; test $$status -eq 1 || { echo "equivalence passed or gave no verdict on a changed gate (exit $$status)"; exit 1; }
	@echo "equivalence: the changed gate was found"

# Testbench, design description, lock, mutants and coverage
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN).bench

# What CI runs: every step is tried, and each one that fails is counted
TEST_STEPS := model-selftest shaping-rates shaping-broken shaping-range test-properties check-gating check-gating-bad check-reset-write check-reset-write-bad check-lut-ram check-lut-ram-bad check-lut-banks check-lut-banks-bad check-lut-tx-on bench eco-bench check-bus-reset check-bus-reset-bad detail check-grid check-selftest equivalence equivalence-selftest early check-floorplan check-floorplan-bad report-integration-bad

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock tree, routing, ECO, GDS and hand-off views, once their make file is in the checkout
ifneq ($(wildcard flow/backend.mk),)
include flow/backend.mk
include eco/bus_reset.mk
SIGNOFF_LAYOUT := eco-views
else
SIGNOFF_LAYOUT := detail
endif

# Release 6.0's layout, the bus reset ECO on it and its views, then the views' read-back, the
# whole sign-off of release 6.1, the project's own checks on the ECO's layout, equivalence
# with the patched RTL, and the integration and path reports. A failing check stops none of
# the others. SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(SIGNOFF_LAYOUT)
	@status=0; \
	$(ECO_MAKE) -k handoff || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(ECO_MAKE) check-clocks check-clocks-selftest check-chains || status=1; \
	$(ECO_MAKE) report-integration || status=1; \
	$(ECO_MAKE) report-paths report-paths-bad || status=1; \
	$(ECO_MAKE) handoff-selftest || status=1; \
	$(ECO_MAKE) check-own check-own-bad || status=1; \
	$(ECO_MAKE) report-ir-layers ir-maps || status=1; \
	$(ECO_MAKE) check-lef-pins check-lef-pins-bad || status=1; \
	$(ECO_MAKE) check-supply-metal check-supply-metal-bad || status=1; \
	$(ECO_MAKE) ir-top-vias || status=1; \
	$(ECO_MAKE) report-reference-pin report-reference-pin-bad || status=1; \
	$(ECO_MAKE) report-power-1228 || status=1; \
	$(MAKE) --no-print-directory eco-equivalence eco-equivalence-bad || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
