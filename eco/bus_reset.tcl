# Bus reset response, a functional ECO on release 6.0's final layout

source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source eco/bus_reset_edit.tcl

# Load release 6.0's final database; everything written goes to the ECO's folder
set eco_dir $build_dir
set build_dir $::env(START_DIR)
set ::clock_tree_built 1
load_corners final
set build_dir $eco_dir
set_routing_layers -signal M2-M7 -clock M6-M7
note_cells

# Add the three gates, with the router following every change from here on
global_route -start_incremental
set new_cells [edit_bus_reset]

# Place them beside the output buffers of the two ports, after clearing the fill there
proc port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [[net_driver $net] getInst]
}

set block [ord::get_db_block]
set targets [list \
  [lindex $new_cells 0] [port_buffer ahb_hreadyout] \
  [lindex $new_cells 1] [port_buffer ahb_hreadyout] \
  [lindex $new_cells 2] [port_buffer ahb_hresp]]
set cleared 0
set margin [um 1.5]
foreach {cell buffer} $targets {
  set box [$buffer getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set fill [$inst getBBox]
    if {[$fill xMax] > [$box xMin] - $margin && [$fill xMin] < [$box xMax] + $margin &&
        [$fill yMax] > [$box yMin] - $margin && [$fill yMin] < [$box yMax] + $margin} {
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
}
puts "place: $cleared fill cells cleared beside the output buffers"

# Legalize the new cells alone, fill again and route the touched nets
finish_eco final
if {![catch {detailed_route_num_drvs} violations] && $violations > 0} {
  error "the reroute left $violations violations, see $report_dir/final_drc.rpt"
}
foreach cell $new_cells {
  set box [$cell getBBox]
  puts [format "place: %s at %.3f %.3f" [$cell getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
save_stage final
