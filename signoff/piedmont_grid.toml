# Piedmont-RFPWM sign-off configuration, release 1.1: supply ECO on release 1.0

include = "signoff/piedmont_design.toml"
name = "piedmont-grid"

[vars]
grid_build = "build/piedmont_grid"

# Release 1.0's synthesized netlist, and the layout after the supply ECO
[files]
synth = "build/piedmont/synth.v"
def = "$grid_build/final.def"
gds = "$grid_build/piedmont.gds"

# Metal-only change on release 1.0's final layout
[frozen]
start = "build/piedmont/final.def"
keep = ["netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO adds supply straps and vias on M7 and M8 and reroutes only the signal nets that the new M7 metal displaces, so every cell, fill cell and tap keeps its master and place, the netlist and clock tree stay release 1.0's, and the supply pins, signal pins and outline that chip integration uses do not change"

# The block keeps half of the specification's drop on each rail, the chip's grid the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.25

# Only the nets that the new M7 metal displaces (127) and the few neighbours that the router
# moves while it repairs them are rerouted
[[goal]]
figure = "nets_rerouted"
max = 150
