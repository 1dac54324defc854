# Synthesis of release 1.3's patched copy

# The synthesis script reads rtl/ and constraints/ from its working folder, so it runs in the
# patched copy's folder: output folder, predistortion depth and thread count follow
SYNTHESIZE_PATCHED = $(SYNTH_TOOL) --run-record $(abspath $(SAT_BUILD))/synth_record.json $(abspath tools/synth.tcl)
