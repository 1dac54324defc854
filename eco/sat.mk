# Release 1.3: count of saturated samples, a functional ECO on release 1.2's final layout

SAT_BUILD := build/$(DESIGN)_sat
SAT_SRC := $(SAT_BUILD)/src
SAT_CONFIG := signoff/$(DESIGN)_sat.toml
SAT_PATCHES := eco/sat_rtl.patch eco/sat_model.patch eco/sat_bench.patch

.PHONY: sat sat-src sat-synth sat-lock sat-function sat-equivalence sat-signoff check-lef-pins-sat check-supply-metal-sat ir-top-vias-sat

# Copy release 1.0's sources and apply the patches; rtl/, model/ and tb/ stay as they are
sat-src: $(SAT_SRC)/applied

$(SAT_BUILD)/src.digest: FORCE
	$(call digest,$@,$(SAT_PATCHES) $(RTL) model/piedmont_model.sv $(wildcard tb/*.sv) $(FUNC_SDC),)

$(SAT_SRC)/applied: $(SAT_BUILD)/src.digest
	@echo "patch: release 1.3 sources in $(SAT_SRC)"
	@rm -rf $(SAT_SRC) && mkdir -p $(SAT_SRC)/constraints
	@cp -r rtl model tb $(SAT_SRC)/
	@cp $(FUNC_SDC) $(SAT_SRC)/constraints/
	@for patch in $(SAT_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(SAT_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched copy, whose netlist is the ECO's reference
sat-synth: $(SAT_BUILD)/synth.v

$(SAT_BUILD)/synth.digest: $(SAT_SRC)/applied FORCE
	$(call digest,$@,tools/synth.tcl tools/sat.mk $(SAT_PATCHES) $(RTL) $(FUNC_SDC) $(LIBERTY),$(DPD_DEPTH) $(TOOL_VERSIONS))

$(SAT_BUILD)/synth.v: $(SAT_BUILD)/synth.digest
	@echo "synthesis: release 1.3 patched copy, DPD_DEPTH=$(DPD_DEPTH), log $(SAT_BUILD)/synth.log"
	@cd $(SAT_SRC) && $(SYNTHESIZE_PATCHED) $(abspath $(SAT_BUILD)) $(DPD_DEPTH) $(THREADS) > $(abspath $(SAT_BUILD))/synth.log 2>&1 \
	  || { tail -n 30 $(SAT_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SAT_BUILD)/synth.log | cut -c 1-240
	@python3 scripts/unit_cells.py $@ > $(SAT_BUILD)/unit_cells.txt
	@cat $(SAT_BUILD)/unit_cells.txt

# The ECO stage on release 1.2's final database, timed with the sign-off's extraction of it
SAT_SCRIPTS := eco/sat.tcl eco/sat_procs.tcl eco/sat_patch.py eco/sat_timing.tcl eco/power_procs.tcl flow/common.tcl \
  flow/corners.tcl flow/eco_procs.tcl flow/clock_procs.tcl flow/extract.tcl flow/eco_shift.tcl
SAT_START_RUN := build/signoff/$(DESIGN)-power-sat-start
SAT_MAKE = $(MAKE) --no-print-directory BUILD=$(SAT_BUILD) CONFIG=$(SAT_CONFIG) FROZEN_LAYOUT=1 BACKEND_STAGES=

ifeq ($(BUILD),build/$(DESIGN))

$(SAT_START_RUN)/parasitics/SS.spef: $(POWER_BUILD)/final.def
	@echo "sign-off: parasitics and power of release 1.2, log $(SAT_START_RUN).log"
	@mkdir -p $(SAT_START_RUN)
	@signoff run $(POWER_CONFIG) --only parasitics,power --out $(SAT_START_RUN) > $(SAT_START_RUN).log 2>&1; \
	  tail -n 1 $(SAT_START_RUN).log; test -s $@ && test -s $(SAT_START_RUN)/power/instances.tsv

$(SAT_BUILD)/sat.digest: $(POWER_BUILD)/final.def $(SAT_BUILD)/synth.v power FORCE
	$(call digest,$@,$(SAT_SCRIPTS) $(FUNC_SDC) $(POWER_BUILD)/final.def $(POWER_BUILD)/final.spef $(POWER_BUILD)/reports/scan_chains.txt $(SAT_BUILD)/synth.v,$(TOOL_VERSIONS))

# A new ECO layout clears every view and report made from the one before
$(SAT_BUILD)/final.def: $(SAT_BUILD)/sat.digest $(SAT_START_RUN)/parasitics/SS.spef scripts/check_stage.tcl
	@echo "layout: functional ECO on $(POWER_BUILD)/final.odb, log $(SAT_BUILD)/logs/sat.log"
	@rm -rf $(SAT_BUILD)/final.* $(SAT_BUILD)/sat_routed.* $(SAT_BUILD)/eco.* $(SAT_BUILD)/reports $(SAT_BUILD)/handoff $(SAT_BUILD)/$(DESIGN).gds
	@mkdir -p $(SAT_BUILD)/logs $(SAT_BUILD)/reports
	@BUILD_DIR=$(SAT_BUILD) START_DIR=$(POWER_BUILD) START_PARASITICS=$(SAT_START_RUN)/parasitics/SS.spef \
	  NETLIST=$(SAT_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	  $(LAYOUT) eco/sat.tcl > $(SAT_BUILD)/logs/sat.log 2>&1 || { tail -n 30 $(SAT_BUILD)/logs/sat.log; exit 1; }
	@grep "^patch: \|^clock: [0-9]\|^scan: \|^sat: \|^router violations" $(SAT_BUILD)/logs/sat.log
	@echo "layout: extraction of the routed ECO, log $(SAT_BUILD)/logs/sat_routed_extract.log"
	@BUILD_DIR=$(SAT_BUILD) NETLIST=$(SAT_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) STAGE=sat_routed \
	  $(LAYOUT) flow/extract.tcl > $(SAT_BUILD)/logs/sat_routed_extract.log 2>&1 || { tail -n 30 $(SAT_BUILD)/logs/sat_routed_extract.log; exit 1; }
	@echo "layout: threshold-voltage repair of the touched paths, log $(SAT_BUILD)/logs/sat_timing.log"
	@BUILD_DIR=$(SAT_BUILD) START_DIR=$(POWER_BUILD) NETLIST=$(SAT_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) START_SLACK_ONLY=1 \
	  $(LAYOUT) eco/sat_timing.tcl > $(SAT_BUILD)/logs/start_slack.log 2>&1 || { tail -n 30 $(SAT_BUILD)/logs/start_slack.log; exit 1; }
	@BUILD_DIR=$(SAT_BUILD) START_DIR=$(POWER_BUILD) NETLIST=$(SAT_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) \
	  $(LAYOUT) eco/sat_timing.tcl > $(SAT_BUILD)/logs/sat_timing.log 2>&1 || { tail -n 30 $(SAT_BUILD)/logs/sat_timing.log; exit 1; }
	@grep "^timing repair" $(SAT_BUILD)/logs/sat_timing.log | tail -n 12
	@cp $(SAT_BUILD)/sat_routed.spef $(SAT_BUILD)/eco.spef
	@echo "layout: shift mode hold repair, log $(SAT_BUILD)/logs/eco_shift.log"
	@BUILD_DIR=$(SAT_BUILD) NETLIST=$(SAT_BUILD)/synth.v THREADS=$(BACKEND_THREADS) \
	  $(LAYOUT) flow/eco_shift.tcl > $(SAT_BUILD)/logs/eco_shift.log 2>&1 || { tail -n 30 $(SAT_BUILD)/logs/eco_shift.log; exit 1; }
	@grep -A3 "^timing after" $(SAT_BUILD)/logs/eco_shift.log
	@BUILD_DIR=$(SAT_BUILD) NETLIST=$(SAT_BUILD)/synth.v SDC=$(FUNC_SDC) THREADS=$(BACKEND_THREADS) STAGE=final \
	  $(LAYOUT) scripts/check_stage.tcl > $(SAT_BUILD)/logs/final.check.log 2>&1 || { grep "^check:" $(SAT_BUILD)/logs/final.check.log || tail -n 30 $(SAT_BUILD)/logs/final.check.log; exit 1; }
	@grep "^check:" $(SAT_BUILD)/logs/final.check.log

# The same views as the other ECOs': parasitics, shift timing, GDS and hand-off views
sat: $(SAT_BUILD)/final.def
	@$(SAT_MAKE) grid-views

handoff: sat

endif

# The whole sign-off of the ECO's layout and the project's own checks on it
sat-signoff:
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory report-integration || status=1; \
	$(MAKE) --no-print-directory report-paths || status=1; \
	$(MAKE) --no-print-directory handoff-selftest || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	$(MAKE) --no-print-directory check-lef-pins-sat || status=1; \
	$(MAKE) --no-print-directory check-supply-metal-sat || status=1; \
	$(MAKE) --no-print-directory sat-equivalence || status=1; \
	$(MAKE) --no-print-directory report-ir-layers ir-maps IR_RUN=build/signoff/$(DESIGN)-sat || status=1; \
	$(MAKE) --no-print-directory ir-top-vias-sat || status=1; \
	exit $$status

# The ECO's abstract must keep release 1.2's outline and every pin shape
check-lef-pins-sat:
	@python3 scripts/compare_lef_pins.py $(POWER_BUILD)/handoff/$(DESIGN).lef $(SAT_BUILD)/handoff/$(DESIGN).lef

# Release 1.2's supply metal, unchanged
check-supply-metal-sat:
	@python3 scripts/compare_supply.py $(POWER_BUILD)/final.def $(SAT_BUILD)/final.def --exact

# The ECO's configuration against the locked limits
sat-lock: sat-src
	signoff run $(SAT_CONFIG) --only lock --out build/signoff/$(DESIGN)-sat.lock

# The patched design, testbench, mutants and coverage, which need no layout
sat-function: sat-src
	signoff run $(SAT_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN)-sat.function

# Equivalence of the ECO's netlist with the patched RTL
sat-equivalence:
	@BUILD_DIR=$(SAT_BUILD) HINTS_DIR=$(SAT_BUILD)/synth_stages RTL_DIR=$(SAT_SRC)/rtl THREADS=$(THREADS) \
	  $(EQUIVALENCE) final $(SAT_BUILD)/equivalence $(DPD_DEPTH)

# The drop of release 1.3 fed through vias from the top's straps, as for release 1.1
ir-top-vias-sat:
	signoff run signoff/$(DESIGN)_grid_vias.toml -D layout_build=$(SAT_BUILD) --only ir --out build/signoff/$(DESIGN)-sat-vias
