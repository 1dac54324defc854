# Routing

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source flow/power_procs.tcl
load_corners shift_clock
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5

# Global route. It stops with an error on any overflow, so detailed routing never starts
# on a congested placement; the report shows where.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair at the global routes: setup at SS, hold at FF; the routes follow the changes
# From here on the tree is in the timing, and repair keeps 18 ps of setup: own timing
# read at most 14.3 ps better than the sign-off's on release 2.0's layouts.
estimate_parasitics -global_routing

# Read the constraints again on the routes' parasitics, so that the port budgets take their
# reference register as the sign-off does
read_sdc $sdc_file
report_stage_timing global_route
global_route -start_incremental
# Change only the cells of failing paths. Sized all together, the repair took 19,248 cells
# of paths that met back to L or SL and undid the threshold measure.
repair_timing -setup -setup_margin 18 -few_cells

# Give the flops of paths that the repair left under the margin a faster flavour, which the
# repair cannot, and repair those paths again
if {[speed_up_flops "flops" 18] > 0} {
  repair_timing -setup -setup_margin 18 -few_cells
}

# Downsize again on the global routes, which read many paths 20 to 40 ps better than the
# placement estimate that the clock tree stage sized on
recover_drive "drive strength on global routes" 18

# Repair slew, load and fanout on the global routes. The clock tree stage downsized cells and
# moved scan inputs on the placement's estimate, and release 5.0's first layout left 15
# drivers of SRAM write data and one hold buffer over the slew limit.
repair_design -slew_margin 10 -cap_margin 10
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# Take L and SL cells to R where the global routes leave every path through them the
# margin. The placement estimate read many of these paths 20 to 40 ps worse.
recover_threshold "threshold voltage on global routes" 18
report_stage_timing global_route_threshold

# Repair antennas where the technology gives rules; ASAP7's gives none
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas
} else {
  puts "no antenna rules in the technology, no antenna repair"
}

# Fill the rows before detailed routing, so that the router sees the fillers' rails. Each
# threshold flavour needs fillers of its own implant.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Stop on any violation the router leaves; the stage check does not read them
if {$violations > 0} {
  error "detailed routing left $violations violations, see $report_dir/route_drc.rpt"
}

save_stage route
