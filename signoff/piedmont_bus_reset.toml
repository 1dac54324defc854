# Piedmont-RFPWM sign-off configuration, release 6.1: the bus reset response, a functional
# ECO on release 6.0's final layout

include = "signoff/piedmont_settings.toml"
name = "piedmont"
design = "eco/bus_reset_design.json"

# The patched copy's constraints in functional mode; shift mode is unchanged
[[mode]]
name = "func"
sdc = ["build/piedmont_bus_reset/src/constraints/piedmont_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/piedmont_shift.sdc"]

# Release 6.0's synthesized netlist with the ECO's edit, and the ECO's layout
[files]
synth = "build/piedmont_bus_reset/netlist.v"
def = "build/piedmont_bus_reset/final.def"
gds = "build/piedmont_bus_reset/piedmont.gds"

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

# Function change on release 6.0's final layout: three new gates beside unmoved start cells
[frozen]
start = "build/piedmont/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds an inverter, an OR and an AND gate between the slave's response logic and the output buffers of ahb_hreadyout and ahb_hresp; every start cell keeps its place, and the clock tree, ports, pins and outline stay release 6.0's"

# The ECO's own targets, set from the edit before the recorded run (release history,
# Release 6.1)
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10
