# Piedmont-RFPWM sign-off configuration, release 1.0

include = "signoff/piedmont_design.toml"

# Netlist and layout of the flow
[files]
synth = "build/piedmont/synth.v"
def = "build/piedmont/final.def"
gds = "build/piedmont/piedmont.gds"
