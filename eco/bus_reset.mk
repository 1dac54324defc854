# Release 6.1: the bus reset response, a functional ECO on release 6.0's final layout

BASE_BUILD := build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)_bus_reset
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/$(DESIGN)_bus_reset.toml
ECO_PATCHES := eco/bus_reset_rtl.patch eco/bus_reset_sdc.patch
ECO_SDC := $(ECO_SRC)/constraints/$(DESIGN)_func.sdc
ECO_NETLIST := $(ECO_BUILD)/netlist.v
ECO_SCRIPTS := eco/bus_reset.tcl eco/bus_reset_edit.tcl flow/common.tcl flow/corners.tcl flow/eco_procs.tcl

# The own checks and views of the ECO's folder, with its constraints and RTL
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FUNC_SDC=$(ECO_SDC) CONFIG=$(ECO_CONFIG) \
  FOUR_STATE_RTL=$(ECO_SRC)/rtl STAGES= BACKEND_STAGES=

.PHONY: eco-src eco-netlist eco-layout eco-views eco-bench check-bus-reset check-bus-reset-bad eco-equivalence \
  eco-equivalence-bad

# Copy the frozen RTL and constraints and apply the patches; rtl/ and constraints/ stay as they are
eco-src: $(ECO_SRC)/applied

$(ECO_BUILD)/src.digest: FORCE
	$(call digest,$@,$(ECO_PATCHES) $(RTL) $(sort $(wildcard constraints/*)),)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.digest
	@echo "patch: release 6.1 sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO_SDC): $(ECO_SRC)/applied ;

ifeq ($(BUILD),$(BASE_BUILD))

# Release 6.0's synthesized netlist with the ECO's edit, which equivalence compares the layout with
eco-netlist: $(ECO_NETLIST)

$(ECO_BUILD)/netlist.digest: $(BASE_BUILD)/synth.v FORCE
	$(call digest,$@,eco/bus_reset_netlist.tcl eco/bus_reset_edit.tcl flow/common.tcl $(BASE_BUILD)/synth.v,$(TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_BUILD)/netlist.digest
	@echo "netlist: release 6.0's synthesized netlist with the ECO's edit, log $(ECO_BUILD)/logs/netlist.log"
	@mkdir -p $(ECO_BUILD)/logs
	@BUILD_DIR=$(ECO_BUILD) START_NETLIST=$(BASE_BUILD)/synth.v NETLIST=$@ THREADS=4 \
	  $(LAYOUT) eco/bus_reset_netlist.tcl > $(ECO_BUILD)/logs/netlist.log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/netlist.log; exit 1; }
	@grep "^edit: \|^netlist: " $(ECO_BUILD)/logs/netlist.log

# The ECO on the final database. The chain report and the floorplan report are the start's,
# since the ECO moves no flop and changes no region.
eco-layout: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.digest: $(BASE_BUILD)/final.def $(ECO_SDC) FORCE
	$(call digest,$@,$(ECO_SCRIPTS) scripts/check_stage.tcl $(ECO_SDC) $(BASE_BUILD)/final.def,$(TOOL_VERSIONS))

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.digest
	@echo "layout: bus reset ECO on $(BASE_BUILD)/final.odb, log $(ECO_BUILD)/logs/final.log"
	@rm -rf $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/reports $(ECO_BUILD)/handoff $(ECO_BUILD)/handoff_check \
	  $(ECO_BUILD)/checks $(ECO_BUILD)/$(DESIGN).gds
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@cp $(BASE_BUILD)/reports/scan_chains.txt $(BASE_BUILD)/reports/floorplan.txt $(ECO_BUILD)/reports/
	@cp $(BASE_BUILD)/cts.def $(ECO_BUILD)/cts.def
	@BUILD_DIR=$(ECO_BUILD) START_DIR=$(BASE_BUILD) SDC=$(ECO_SDC) THREADS=$(BACKEND_THREADS) \
	  $(LAYOUT) eco/bus_reset.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || { rm -f $@; tail -n 30 $(ECO_BUILD)/logs/final.log; exit 1; }
	@grep "^edit: \|^place: \|nets to reroute\|^router violations" $(ECO_BUILD)/logs/final.log
	@BUILD_DIR=$(ECO_BUILD) SDC=$(ECO_SDC) THREADS=$(BACKEND_THREADS) STAGE=final \
	  $(LAYOUT) scripts/check_stage.tcl > $(ECO_BUILD)/logs/final.check.log 2>&1 \
	  || { rm -f $@; grep "^check:" $(ECO_BUILD)/logs/final.check.log || tail -n 30 $(ECO_BUILD)/logs/final.check.log; exit 1; }
	@grep "^check:" $(ECO_BUILD)/logs/final.check.log

# Parasitics, shift timing and stream of the ECO's layout; make signoff adds the hand-off views
eco-views: $(ECO_BUILD)/final.def $(ECO_NETLIST)
	@$(ECO_MAKE) $(ECO_BUILD)/final.spef $(ECO_BUILD)/reports/final_shift_timing.txt $(ECO_BUILD)/$(DESIGN).gds

endif

# The patched design with the testbench, mutants and coverage, which need no layout
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(DESIGN)_bus_reset.bench

# HREADYOUT high and HRESP low while hresetn is low, from power-up and across cut transfers, on the patched RTL
check-bus-reset: $(ECO_SRC)/applied
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/bus_reset/check_bus_reset.sh $(CHECK_DIR)/bus_reset $(ECO_SRC)/rtl

# The same check on release 6.0's RTL, which must fail there by the response alone
check-bus-reset-bad:
	@THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) bash tests/bus_reset/check_bus_reset_bad.sh $(CHECK_DIR)/bus_reset_bad

# Synthesis of the patched copy, whose stages are the hints of the proof below. With release
# 6.0's stages as hints the proof gave no verdict in 30 minutes (run 47).
ECO_HINTS := $(ECO_BUILD)/hints

$(ECO_BUILD)/hints.digest: $(ECO_SRC)/applied FORCE
	$(call digest,$@,tools/synth.tcl tools/tools.mk $(ECO_PATCHES) $(RTL) $(LIBERTY),$(DPD_DEPTH) $(TOOL_VERSIONS))

$(ECO_HINTS)/synth.v: $(ECO_BUILD)/hints.digest
	@echo "synthesis: patched copy for the equivalence hints, log $(ECO_HINTS).log"
	@rm -rf $(ECO_HINTS) && mkdir -p $(ECO_HINTS)
	@cd $(ECO_SRC) && $(SYNTHESIZE_PATCHED) $(abspath $(ECO_HINTS)) $(DPD_DEPTH) $(THREADS) > $(abspath $(ECO_HINTS)).log 2>&1 \
	  || { tail -n 30 $(ECO_HINTS).log; exit 1; }

# Equivalence of the ECO's layout netlist with the patched RTL
eco-equivalence: $(ECO_BUILD)/final.def $(ECO_SRC)/applied $(ECO_HINTS)/synth.v
	@rm -rf $(ECO_BUILD)/equivalence
	@BUILD_DIR=$(ECO_BUILD) HINTS_DIR=$(ECO_HINTS)/synth_stages RTL_DIR=$(ECO_SRC)/rtl THREADS=$(THREADS) \
	  $(EQUIVALENCE) final $(ECO_BUILD)/equivalence $(DPD_DEPTH)

# The same proof against release 6.0's RTL, which lacks the change and must differ
eco-equivalence-bad: $(ECO_BUILD)/final.def $(ECO_HINTS)/synth.v
	@rm -rf $(ECO_BUILD)/equivalence_bad
	@BUILD_DIR=$(ECO_BUILD) HINTS_DIR=$(ECO_HINTS)/synth_stages RTL_DIR=rtl THREADS=$(THREADS) \
	  $(EQUIVALENCE) final $(ECO_BUILD)/equivalence_bad $(DPD_DEPTH); \
	  status=$$?; test $$status -eq 1 || { echo "equivalence passed or gave no verdict against release 6.0's RTL (exit $$status)"; exit 1; }
	@echo "equivalence: the ECO's netlist differs from release 6.0's RTL"

