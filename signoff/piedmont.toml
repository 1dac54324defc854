# Piedmont-RFPWM sign-off configuration, release 6.0

include = "signoff/piedmont_design.toml"

# Netlist and layout of the flow
[files]
synth = "build/piedmont/synth.v"
def = "build/piedmont/final.def"
gds = "build/piedmont/piedmont.gds"

# clk_dp at 1474.56 MHz, 12 times the NR rate
[[goal]]
figure = "period_ns"
max = 0.6781

# The block keeps half of the specification's drop on each rail, as since release 1.1
[[goal]]
figure = "ir_drop_pct"
max = 1.25

# Standard-cell area at most release 5.0's 7,465.9 um2 (run 41) with 0.5% for a new placement
[[goal]]
figure = "cell_area_um2"
max = 7500

# Standard-cell and total power at SS at most release 4.0's 37.322 and 68.671 mW (run 34),
# as for release 5.0, so that the new outline buys no power
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 37.33

[[goal]]
figure = "power_mw"
max = 68.68
