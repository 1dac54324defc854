# Piedmont-RFPWM sign-off configuration, release 1.2: power recovery ECO on release 1.1

include = "signoff/piedmont_design.toml"
name = "piedmont-power"

[vars]
power_build = "build/piedmont_power"

# Release 1.0's synthesized netlist, which the ECO must still equal, and the layout after
# the power ECO; the ECO's own netlist is written with its hand-off views
[files]
synth = "build/piedmont/synth.v"
def = "$power_build/final.def"
gds = "$power_build/piedmont.gds"

# Cell changes only, on release 1.1's final layout
[frozen]
start = "build/piedmont_grid/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO only swaps data cells and flops to a slower threshold voltage of the same outline and pins, so no cell moves and no register is renamed, the clock tree, the ports, the pins and the outline stay release 1.1's, and release 1.1's supply metal is compared by the project's own check"

# The block keeps half of the specification's drop on each rail, as in release 1.1
[[goal]]
figure = "ir_drop_pct"
max = 1.25

# Standard-cell power at most 90% of release 1.1's 29.78 mW (60.347 - 30.561 mW, the power
# check of run 13 on release 1.1, rounded down)
[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 26.80

# A threshold swap keeps every wire
[[goal]]
figure = "nets_rerouted"
max = 0
