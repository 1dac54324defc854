# Synthesis, layout and equivalence commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Tool releases count as stage inputs, so a new release reruns every stage
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -n 1; $(LAYOUT_TOOL) -version 2>&1 | head -n 1; $(EQUIV_TOOL) --version 2>&1 | head -n 1)

# Slow corner Liberty, macros last: RVT and LVT for synthesis, and SLVT too
# for the layout netlists, where repair may use it
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
vt_liberty = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIBERTY := $(call vt_liberty,RVT LVT) $(MACRO_LIBERTY)
EQUIV_LIBERTY := $(call vt_liberty,RVT LVT SLVT) $(MACRO_LIBERTY)
export LIBERTY EQUIV_LIBERTY

# Line of the synthesis log that sums up cells, area and the estimate of the clock
SYNTH_SUMMARY := FLOW-040

# Synthesis script: output folder, predistortion depth and thread count follow
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(BUILD)/synth_record.json tools/synth.tcl

# Synthesis of a patched copy, run in the copy's folder: output folder, depth and thread count follow
SYNTHESIZE_PATCHED = $(SYNTH_TOOL) --run-record synth_record.json $(abspath tools/synth.tcl)

# Layout script runner: the script follows
LAYOUT = $(LAYOUT_TOOL) -exit

# Equivalence job: layout stage, folder and predistortion depth follow
EQUIVALENCE = bash tools/equivalence.sh

# Every command that the build and the checks call
TOOL_COMMANDS := signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) poppy verilator openroad klayout

.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "tools: every command is installed"
