# Release 1.3: count of saturated samples, a functional ECO on release 1.2's final layout

SAT_BUILD := build/$(DESIGN)_sat
SAT_SRC := $(SAT_BUILD)/src
SAT_CONFIG := signoff/$(DESIGN)_sat.toml
SAT_PATCHES := eco/sat_rtl.patch eco/sat_model.patch eco/sat_bench.patch

.PHONY: sat-src sat-synth sat-lock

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

# The ECO's configuration against the locked limits
sat-lock: sat-src
	signoff run $(SAT_CONFIG) --only lock --out build/signoff/$(DESIGN)-sat.lock
