# Power grid

source flow/common.tcl
load_stage floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Keep the M6 straps off the clock trunk: the centre line falls in the middle of the gap
# between two strap pairs
# The grid puts a strap's centre, not its edge, at the offset, hence the half strap width.
set core [$block getCoreArea]
set half_height [expr {[to_um [expr {[$core yMax] - [$core yMin]}]] / 2.0}]
set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod($half_height - ($m6_pitch + $m6_pair) / 2.0 + 0.288 / 2.0 + 10 * $m6_pitch, $m6_pitch)}]
puts [format "M6 strap offset %.3f um" $m6_offset]

# Core grid: rails on M1 and M2, straps on M5 and M6, and the block's supply pins on M8 and M9
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# M6 and M8 both run horizontally, so a sparse M7 strap under each M9 strap joins them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches than the default arrays, which break the via spacing rules of V6 to V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps over each macro meet its M4 supply pins
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
