# Shift mode hold ECO

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
set sdc_file constraints/piedmont_shift.sdc
set ::clock_tree_built 1
load_corners eco
set_routing_layers -signal M2-M7 -clock M6-M7
read_spef $build_dir/eco.spef

# Read the constraints again on the extracted parasitics, for the port budgets' reference,
# and time with every register clocked
read_sdc $sdc_file
free_shift_clock
report_stage_timing shift_eco_before

# Repair hold in shift mode on the extracted parasitics; the scan paths and the paths
# between the clocks move by up to 20 ps from the placement estimate
note_cells
remove_fillers
global_route -start_incremental
repair_hold
finish_eco final

# Stop on any violation the reroute leaves. With no net to reroute the router never ran, and
# the count is not to be had.
if {![catch {detailed_route_num_drvs} violations] && $violations > 0} {
  error "the reroute left $violations violations, see $report_dir/final_drc.rpt"
}

save_stage final
