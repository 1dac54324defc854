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
define_pdn_grid -name rams -macro -cells {fakeram7_128x64 fakeregfile_128x64} -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# Second M7 and M8 strap of each net in every 21.6 um, as release 1.1 laid them: an M7
# strap 0.64 um (ten tracks) west of each M7 strap of the other net, and an M8 strap
# 2.6 um from each M8 strap of the other net, below a VSS strap and above a VDD strap.
# The extra M8 straps are not pins, so the abstract's pins stay release 1.3's.
source flow/grid_procs.tcl
foreach net {VDD VSS} {
  foreach layer {M6 M7 M8 M9} {
    set grid($net,$layer) [straps_of $net $layer]
  }
}
array set other {VDD VSS VSS VDD}
array set added_straps {M7 0 M8 0}
array set added_vias {}
set m7_width [um 0.544]
set m7_offset [um 0.64]
set m8_width [um 1.6]
set m8_offset [dict create VDD [um -2.6] VSS [um 2.6]]
foreach net {VDD VSS} {
  set new($net,M8) {}
  foreach strap $grid($other($net),M8) {
    lassign $strap y x_low x_high
    lappend new($net,M8) [list [expr {$y + [dict get $m8_offset $net]}] $x_low $x_high $m8_width]
  }
}

# Run every M7 strap from the lowest to the highest M6 or M8 strap edge of its net, so that
# it reaches the extra M8 straps at the core's edges
foreach net {VDD VSS} {
  set low {}
  set high {}
  foreach strap [concat $grid($net,M6) $grid($net,M8) $new($net,M8)] {
    lassign $strap centre - - width
    lappend low [expr {$centre - $width / 2}]
    lappend high [expr {$centre + $width / 2}]
  }
  set y_low [tcl::mathfunc::min {*}$low]
  set y_high [tcl::mathfunc::max {*}$high]
  set new($net,M7) {}
  foreach strap $grid($other($net),M7) {
    lassign $strap x
    lappend new($net,M7) [list [expr {$x - $m7_offset}] $y_low $y_high $m7_width]
  }
  set extensions($net) {}
  set all($net,M7) {}
  foreach strap $grid($net,M7) {
    lassign $strap x strap_low strap_high width
    if {$y_low < $strap_low} {
      lappend extensions($net) [list $x $y_low $strap_low $width]
    }
    if {$y_high > $strap_high} {
      lappend extensions($net) [list $x $strap_high $y_high $width]
    }
    lappend all($net,M7) [list $x [expr {min($y_low, $strap_low)}] [expr {max($y_high, $strap_high)}] $width]
  }
  lappend all($net,M7) {*}$new($net,M7)
  set all($net,M8) [concat $grid($net,M8) $new($net,M8)]
}

# Draw the straps
foreach net {VDD VSS} {
  foreach strap [concat $new($net,M7) $extensions($net)] {
    lassign $strap x y_low y_high width
    add_strap $net M7 vertical $x $y_low $y_high $width
  }
  foreach strap $new($net,M8) {
    lassign $strap y x_low x_high width
    add_strap $net M8 horizontal $y $x_low $x_high $width
  }
}
puts "added straps: M7 $added_straps(M7), M8 $added_straps(M8)"

# Join M6 to each new M7 strap, every M7 strap to every M8 strap of its net, and each new M8
# strap to the M9 straps, with the grid's own via definitions
foreach net {VDD VSS} {
  join_crossings $net $new($net,M7) $grid($net,M6) via6_7_544_288_4_7_78_78
  join_crossings $net $all($net,M7) $all($net,M8) via7_8_544_1600_14_5_114_114
  join_crossings $net $grid($net,M9) $new($net,M8) via8_9_1600_1600_14_14_114_114
}

# Feed the rail ends beside every SRAM halo from an M5 pair. Release 3.0's first layout
# read 1.26% of VSS drop fed through vias at the SRAM clock buffer where the rows start
# east of lane 1's LUT, 3.7 um from the nearest M5 strap.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set added_straps(M5) 0
puts "rail end straps: [feed_rail_ends $macros [um 1.08]]"

foreach via [lsort [array names added_vias]] {
  puts "added vias: $via $added_vias($via)"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
