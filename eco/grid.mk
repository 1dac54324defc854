# Release 1.1: supply ECO on release 1.0's final layout

RELEASE_BUILD := build/$(DESIGN)
GRID_BUILD := build/$(DESIGN)_grid
GRID_CONFIG := signoff/$(DESIGN)_grid.toml
GRID_SCRIPTS := eco/grid.tcl eco/grid_procs.tcl flow/common.tcl flow/corners.tcl

# The checks and views of backend.mk, run on the ECO's folder. Its final layout and netlist
# come from the ECO stage below, never from release 1.0's stages.
GRID_MAKE = $(MAKE) --no-print-directory BUILD=$(GRID_BUILD) CONFIG=$(GRID_CONFIG) FROZEN_LAYOUT=1 BACKEND_STAGES=

.PHONY: grid grid-views grid-signoff check-lef-pins check-lef-pins-bad check-supply-metal check-supply-metal-bad ir-top-vias

ifeq ($(BUILD),build/$(DESIGN))

$(GRID_BUILD)/grid.digest: $(BUILD)/final.def FORCE
	$(call digest,$@,$(GRID_SCRIPTS) $(FUNC_SDC) $(BUILD)/final.def $(BUILD)/synth.v,$(TOOL_VERSIONS))

# The scan stitch stage writes the chain report beside its layout; naming the stage here lets a
# build that starts empty make the ECO in the same call
$(BUILD)/reports/scan_chains.txt: $(BUILD)/scan_stitch.def ;

# A new ECO layout clears every view and report made from the one before
$(GRID_BUILD)/final.def: $(GRID_BUILD)/grid.digest $(BUILD)/reports/scan_chains.txt scripts/check_stage.tcl
	@echo "layout: supply ECO on $(BUILD)/final.odb, log $(GRID_BUILD)/logs/grid.log"
	@find $(GRID_BUILD) -mindepth 1 -maxdepth 1 ! -name grid.digest ! -name logs -exec rm -rf {} +
	@mkdir -p $(GRID_BUILD)/logs $(GRID_BUILD)/reports
	@cp $(BUILD)/synth.v $(GRID_BUILD)/synth.v
	@cp $(BUILD)/reports/scan_chains.txt $(GRID_BUILD)/reports/scan_chains.txt
	@BUILD_DIR=$(GRID_BUILD) START_DIR=$(BUILD) NETLIST=$(GRID_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	  $(LAYOUT) eco/grid.tcl > $(GRID_BUILD)/logs/grid.log 2>&1 || { tail -n 30 $(GRID_BUILD)/logs/grid.log; exit 1; }
	@grep "^added \|^nets displaced\|^router violations\|^M7 signal" $(GRID_BUILD)/logs/grid.log
	@BUILD_DIR=$(GRID_BUILD) NETLIST=$(GRID_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) STAGE=final \
	  $(LAYOUT) scripts/check_stage.tcl > $(GRID_BUILD)/logs/final.check.log 2>&1 || { grep "^check:" $(GRID_BUILD)/logs/final.check.log || tail -n 30 $(GRID_BUILD)/logs/final.check.log; exit 1; }
	@grep "^check:" $(GRID_BUILD)/logs/final.check.log

grid: $(GRID_BUILD)/final.def
	@$(GRID_MAKE) grid-views

# The current release's views are the ECO's, so the views of release 1.0 are followed by them
handoff: grid

endif

# Parasitics, shift timing, GDS and hand-off views of the ECO's layout
grid-views: $(BUILD)/final.spef $(BUILD)/reports/final_shift_timing.txt $(BUILD)/$(DESIGN).gds handoff

# The whole sign-off of the ECO's layout and the project's own checks on it
grid-signoff:
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory report-integration || status=1; \
	$(MAKE) --no-print-directory report-paths || status=1; \
	$(MAKE) --no-print-directory handoff-selftest || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-lef-pins check-lef-pins-bad || status=1; \
	$(MAKE) --no-print-directory check-supply-metal check-supply-metal-bad || status=1; \
	$(MAKE) --no-print-directory report-ir-layers ir-maps IR_RUN=build/signoff/$(DESIGN)-grid || status=1; \
	$(MAKE) --no-print-directory ir-top-vias || status=1; \
	exit $$status

# The ECO's abstract must keep release 1.0's outline and every pin shape
check-lef-pins:
	@python3 scripts/compare_lef_pins.py $(RELEASE_BUILD)/handoff/$(DESIGN).lef $(GRID_BUILD)/handoff/$(DESIGN).lef

# The same comparison against a copy with one supply pin shape moved by 5 nm, which must fail
check-lef-pins-bad:
	@mkdir -p $(GRID_BUILD)/lef_pins_bad
	@sed '/PIN VDD/,/END VDD/ s/RECT  16.76 2.151 18.36/RECT  16.765 2.151 18.365/' $(GRID_BUILD)/handoff/$(DESIGN).lef \
	  > $(GRID_BUILD)/lef_pins_bad/$(DESIGN).lef
	@python3 scripts/compare_lef_pins.py $(GRID_BUILD)/handoff/$(DESIGN).lef $(GRID_BUILD)/lef_pins_bad/$(DESIGN).lef \
	  > $(GRID_BUILD)/lef_pins_bad/compare.log 2>&1; \
	  status=$$?; grep "FAIL VDD differs" $(GRID_BUILD)/lef_pins_bad/compare.log; \
	  test $$status -ne 0 && grep -q "FAIL VDD differs" $(GRID_BUILD)/lef_pins_bad/compare.log \
	  && echo "lef pins: the moved supply pin was found"

# Release 1.0's supply shapes all kept, and new ones only on M7, M8 and the vias V6 to V8
check-supply-metal:
	@python3 scripts/compare_supply.py $(RELEASE_BUILD)/final.def $(GRID_BUILD)/final.def

# The same comparison against a copy with one M6 strap moved by 48 nm, which must fail
check-supply-metal-bad:
	@mkdir -p $(GRID_BUILD)/supply_metal_bad
	@sed '0,/NEW M6 288 + SHAPE STRIPE ( 2892 107652 )/s//NEW M6 288 + SHAPE STRIPE ( 2892 107700 )/' \
	  $(GRID_BUILD)/final.def > $(GRID_BUILD)/supply_metal_bad/final.def
	@python3 scripts/compare_supply.py $(RELEASE_BUILD)/final.def $(GRID_BUILD)/supply_metal_bad/final.def \
	  > $(GRID_BUILD)/supply_metal_bad/compare.log 2>&1; \
	  status=$$?; grep "FAIL VDD" $(GRID_BUILD)/supply_metal_bad/compare.log; \
	  test $$status -ne 0 && grep -q "FAIL VDD: 1 x 'M6 288 + SHAPE STRIPE ( 2892 107652 )" $(GRID_BUILD)/supply_metal_bad/compare.log \
	  && echo "supply metal: the moved M6 strap was found"

# The ECO's drop with each rail fed through one via on each M9 strap at every 21.6 um, as a
# top grid would feed it, beside the sign-off's ideal feed along the whole strap
ir-top-vias:
	signoff run signoff/$(DESIGN)_grid_vias.toml --only ir --out build/signoff/$(DESIGN)-grid-vias
	@$(MAKE) --no-print-directory report-ir-layers ir-maps IR_RUN=build/signoff/$(DESIGN)-grid-vias \
	  IR_MAP_DIR=$(GRID_BUILD)/reports/ir_map_vias
