# Piedmont-RFPWM sign-off configuration, release 2.0

include = "signoff/piedmont_design.toml"

# Netlist and layout of the flow
[files]
synth = "build/piedmont/synth.v"
def = "build/piedmont/final.def"
gds = "build/piedmont/piedmont.gds"

# The block keeps half of the specification's drop on each rail, as since release 1.1
[[goal]]
figure = "ir_drop_pct"
max = 1.25

# Standard-cell power at most release 1.2's 28.386 mW (sign-off, run 17), now with LEVEL_SAT
# inside
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.386
