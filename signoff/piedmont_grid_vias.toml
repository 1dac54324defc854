# Piedmont-RFPWM fed through vias from the top's straps

include = "signoff/piedmont_design.toml"
name = "piedmont-grid-vias"

# The flow's layout; -D layout_build=DIR serves another build of it
[vars]
layout_build = "build/piedmont"

[files]
synth = "build/piedmont/synth.v"
def = "$layout_build/final.def"
gds = "$layout_build/piedmont.gds"

# Feed points: one V9 on each M9 strap where a top strap of the same net crosses it, with
# the top's straps over the block's M8 supply straps, 21.6 um apart for each net. The
# configuration serves only the IR check (make ir-top-vias).
[power]
sources.VDD = [["M9", 17.56, 16.96], ["M9", 17.56, 38.56], ["M9", 17.56, 60.16], ["M9", 17.56, 81.76], ["M9", 17.56, 103.36], ["M9", 39.16, 16.96], ["M9", 39.16, 38.56], ["M9", 39.16, 60.16], ["M9", 39.16, 81.76], ["M9", 39.16, 103.36], ["M9", 60.76, 16.96], ["M9", 60.76, 38.56], ["M9", 60.76, 60.16], ["M9", 60.76, 81.76], ["M9", 60.76, 103.36], ["M9", 82.36, 16.96], ["M9", 82.36, 38.56], ["M9", 82.36, 60.16], ["M9", 82.36, 81.76], ["M9", 82.36, 103.36], ["M9", 103.96, 16.96], ["M9", 103.96, 38.56], ["M9", 103.96, 60.16], ["M9", 103.96, 81.76], ["M9", 103.96, 103.36], ["M9", 125.56, 16.96], ["M9", 125.56, 38.56], ["M9", 125.56, 60.16], ["M9", 125.56, 81.76], ["M9", 125.56, 103.36], ["M9", 147.16, 16.96], ["M9", 147.16, 38.56], ["M9", 147.16, 60.16], ["M9", 147.16, 81.76], ["M9", 147.16, 103.36], ["M9", 168.76, 16.96], ["M9", 168.76, 38.56], ["M9", 168.76, 60.16], ["M9", 168.76, 81.76], ["M9", 168.76, 103.36]]
sources.VSS = [["M9", 6.76, 6.16], ["M9", 6.76, 27.76], ["M9", 6.76, 49.36], ["M9", 6.76, 70.96], ["M9", 6.76, 92.56], ["M9", 28.36, 6.16], ["M9", 28.36, 27.76], ["M9", 28.36, 49.36], ["M9", 28.36, 70.96], ["M9", 28.36, 92.56], ["M9", 49.96, 6.16], ["M9", 49.96, 27.76], ["M9", 49.96, 49.36], ["M9", 49.96, 70.96], ["M9", 49.96, 92.56], ["M9", 71.56, 6.16], ["M9", 71.56, 27.76], ["M9", 71.56, 49.36], ["M9", 71.56, 70.96], ["M9", 71.56, 92.56], ["M9", 93.16, 6.16], ["M9", 93.16, 27.76], ["M9", 93.16, 49.36], ["M9", 93.16, 70.96], ["M9", 93.16, 92.56], ["M9", 114.76, 6.16], ["M9", 114.76, 27.76], ["M9", 114.76, 49.36], ["M9", 114.76, 70.96], ["M9", 114.76, 92.56], ["M9", 136.36, 6.16], ["M9", 136.36, 27.76], ["M9", 136.36, 49.36], ["M9", 136.36, 70.96], ["M9", 136.36, 92.56], ["M9", 157.96, 6.16], ["M9", 157.96, 27.76], ["M9", 157.96, 49.36], ["M9", 157.96, 70.96], ["M9", 157.96, 92.56], ["M9", 179.56, 6.16], ["M9", 179.56, 27.76], ["M9", 179.56, 49.36], ["M9", 179.56, 70.96], ["M9", 179.56, 92.56]]
