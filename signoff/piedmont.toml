# Piedmont-RFPWM sign-off configuration, release 4.0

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

# Standard-cell energy per clk_dp cycle at most 10% above release 2.0's 23.10 pJ (28.382 mW
# at 1228.8 MHz, run 23), that is 37.46 mW at 1474.56 MHz
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 37.46

# Total power at SS with the SRAMs' Liberty and stated power at most release 3.0's
# 70.23 mW (run 27)
[[goal]]
figure = "power_mw"
max = 70.23
