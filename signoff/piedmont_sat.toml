# Piedmont-RFPWM sign-off configuration, release 1.3: count of saturated samples, a functional
# ECO on release 1.2

include = "signoff/piedmont_settings.toml"
name = "piedmont-sat"
design = "designs/piedmont_sat.json"

[vars]
sat_build = "build/piedmont_sat"

# The patched copy's synthesized netlist, which is the ECO's reference, and its layout
[files]
synth = "$sat_build/synth.v"
def = "$sat_build/final.def"
gds = "$sat_build/piedmont.gds"

# The block keeps half of the specification's drop on each rail, as in release 1.1
[[goal]]
figure = "ir_drop_pct"
max = 1.25

# Standard-cell power at most 0.10 mW above release 1.2's 28.386 mW (run 17)
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.486

# Function change on release 1.2's final layout: new cells beside unmoved start cells
[frozen]
start = "build/piedmont_power/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The two new leaf buffers and the 48 new registers join the clock tree
except = [
  "clkbuf_sat_leaf_1",
  "clkbuf_sat_leaf_2",
  "u_dp_regs.level_sat[0]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[10]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[11]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[12]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[13]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[14]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[15]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[1]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[2]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[3]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[4]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[5]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[6]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[7]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[8]$_SDFFE_PP0P_",
  "u_dp_regs.level_sat[9]$_SDFFE_PP0P_",
  "u_dp_regs.saturated_seen$_SDFF_PP0_",
  "u_dp_regs.write_select[16]$_SDFF_PP0_",
  "u_level.mark_env_high[0]$_DFF_P_",
  "u_level.mark_env_high[1]$_DFF_P_",
  "u_level.mark_fb_high[0]$_DFF_P_",
  "u_level.mark_fb_high[1]$_DFF_P_",
  "u_level.mark_fb_high[2]$_DFF_P_",
  "u_level.mark_fb_high[3]$_DFF_P_",
  "u_level.mark_low[0]$_DFF_P_",
  "u_level.mark_low[10]$_DFF_P_",
  "u_level.mark_low[11]$_DFF_P_",
  "u_level.mark_low[12]$_DFF_P_",
  "u_level.mark_low[13]$_DFF_P_",
  "u_level.mark_low[14]$_DFF_P_",
  "u_level.mark_low[15]$_DFF_P_",
  "u_level.mark_low[1]$_DFF_P_",
  "u_level.mark_low[2]$_DFF_P_",
  "u_level.mark_low[3]$_DFF_P_",
  "u_level.mark_low[4]$_DFF_P_",
  "u_level.mark_low[5]$_DFF_P_",
  "u_level.mark_low[6]$_DFF_P_",
  "u_level.mark_low[7]$_DFF_P_",
  "u_level.mark_low[8]$_DFF_P_",
  "u_level.mark_low[9]$_DFF_P_",
  "u_level.mark_ones$_DFF_P_",
  "u_level.mark_top[0]$_DFF_P_",
  "u_level.mark_top[1]$_DFF_P_",
  "u_level.mark_top[2]$_DFF_P_",
  "u_level.mark_top[3]$_DFF_P_",
  "u_level.mark_top[4]$_DFF_P_",
  "u_level.mark_top[5]$_DFF_P_",
  "u_level.saturated$_SDFF_PP0_"
]
reason = "the ECO adds the count's registers and logic and two clock leaf buffers, and edits the slave's decode by hand; every other cell keeps its place, the clock tree keeps its cells, places and sinks apart from the cells listed, and the ports, pins and outline stay release 1.2's"

# The ECO's own targets, set from the patch before the recorded run (floorplan document,
# Functional ECO of release 1.3, Targets)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 800
