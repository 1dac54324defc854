# Supply ECO: denser M7 and M8 straps on the routed release 1.0 database

source flow/common.tcl
source flow/corners.tcl
source eco/grid_procs.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/piedmont"}]
read_libraries
read_db $start_dir/final.odb
read_constraints
set block [ord::get_db_block]
puts "loaded release 1.0 final: [llength [$block getInsts]] instances"

# Note the straps of release 1.0
foreach net {VDD VSS} {
  foreach layer {M6 M7 M8 M9} {
    set old($net,$layer) [straps_of $net $layer]
    puts "$net $layer: [llength $old($net,$layer)] straps"
  }
}
array set other {VDD VSS VSS VDD}
array set added_straps {M7 0 M8 0}
array set added_vias {}

# Plan: one more M7 strap of each net in every 21.6 um, 0.64 um (ten tracks) west of each
# strap of the other net, and one more M8 strap of each net 2.6 um from each M8 strap of the
# other net, below a VSS strap and above a VDD strap. The M8 straps are not pins, and the
# abstract obstructs M8 over the block already.
set m7_width [um 0.544]
set m7_offset [um 0.64]
set m8_width [um 1.6]
set m8_offset [dict create VDD [um -2.6] VSS [um 2.6]]
foreach net {VDD VSS} {
  set new($net,M8) {}
  foreach strap $old($other($net),M8) {
    lassign $strap y x_low x_high
    lappend new($net,M8) [list [expr {$y + [dict get $m8_offset $net]}] $x_low $x_high $m8_width]
  }
}

# Each M7 strap, old or new, runs from the lowest to the highest M6 or M8 strap of its net
# (the edges of the straps), so that it reaches the new M8 straps at the core's edges
set m7_boxes {}
foreach net {VDD VSS} {
  set low {}
  set high {}
  foreach strap [concat $old($net,M6) $old($net,M8) $new($net,M8)] {
    lassign $strap centre - - width
    lappend low [expr {$centre - $width / 2}]
    lappend high [expr {$centre + $width / 2}]
  }
  set y_low [tcl::mathfunc::min {*}$low]
  set y_high [tcl::mathfunc::max {*}$high]
  set new($net,M7) {}
  foreach strap $old($other($net),M7) {
    lassign $strap x
    lappend new($net,M7) [list [expr {$x - $m7_offset}] $y_low $y_high $m7_width]
  }
  set all($net,M7) {}
  foreach strap $old($net,M7) {
    lassign $strap x strap_low strap_high width
    if {$y_low < $strap_low} {
      lappend new($net,M7_extension) [list $x $y_low $strap_low $width]
    }
    if {$y_high > $strap_high} {
      lappend new($net,M7_extension) [list $x $strap_high $y_high $width]
    }
    lappend all($net,M7) [list $x [expr {min($y_low, $strap_low)}] [expr {max($y_high, $strap_high)}] $width]
  }
  lappend all($net,M7) {*}$new($net,M7)
  set all($net,M8) [concat $old($net,M8) $new($net,M8)]
}

# Draw the straps
foreach net {VDD VSS} {
  foreach strap [concat $new($net,M7) [expr {[info exists new($net,M7_extension)] ? $new($net,M7_extension) : {}}]] {
    lassign $strap x y_low y_high width
    add_strap $net M7 vertical $x $y_low $y_high $width
    set half [expr {$width / 2}]
    lappend m7_boxes [list [expr {$x - $half}] $y_low [expr {$x + $half}] $y_high]
  }
  foreach strap $new($net,M8) {
    lassign $strap y x_low x_high width
    add_strap $net M8 horizontal $y $x_low $x_high $width
  }
}
puts "added straps: M7 $added_straps(M7), M8 $added_straps(M8)"

# Vias: M6 to each new M7 strap, every M7 strap to every M8 strap of its net, and each new
# M8 strap to the M9 straps. The vias are those of release 1.0's own grid.
foreach net {VDD VSS} {
  join_crossings $net $new($net,M7) $old($net,M6) via6_7_544_288_4_7_78_78
  join_crossings $net $all($net,M7) $all($net,M8) via7_8_544_1600_14_5_114_114
  join_crossings $net $old($net,M9) $new($net,M8) via8_9_1600_1600_14_14_114_114
}
foreach via [lsort [array names added_vias]] {
  puts "added vias: $via $added_vias($via)"
}

# Find the signal nets that the new M7 metal displaces: any M7 wire or via within the
# spacing of 0.072 um and the end-of-line keep-out of 0.05 um around it
set keep_out [um 0.08]
set displaced_boxes {}
foreach box $m7_boxes {
  lassign $box x_low y_low x_high y_high
  lappend displaced_boxes [list [expr {$x_low - $keep_out}] [expr {$y_low - $keep_out}] \
    [expr {$x_high + $keep_out}] [expr {$y_high + $keep_out}]]
}
set displaced [nets_crossing M7 $displaced_boxes]
puts "nets displaced by the new M7 metal: [dict size $displaced]"

# Reroute only those nets
set_routing_layers -signal M2-M7 -clock M6-M7
set m7_before [wire_length M7]
global_route -start_incremental
dict for {name net} $displaced {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $report_dir/grid_drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"
puts [format "M7 signal wire: %.1f um before, %.1f um after" [to_um $m7_before] [to_um [wire_length M7]]]

save_stage final
