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
reason = "the ECO adds the count's registers and logic and two clock leaf buffers, and removes the slave's old decode cones; every other cell keeps its place, the clock tree keeps its cells, places and sinks apart from the cells listed, and the ports, pins and outline stay release 1.2's"
