# Release 1.3: count of saturated samples, a functional ECO on release 1.2's routed database

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source eco/power_procs.tcl
source eco/sat_procs.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/piedmont_power"}]
set start_parasitics $::env(START_PARASITICS)

# Load release 1.2 at both corners with the sign-off's extraction of it
set output_dir $build_dir
set build_dir $start_dir
load_corners final
set build_dir $output_dir
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $start_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
puts [format "release 1.2: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack max slow] [worst_slack min fast]]

# Compare the start netlist with the patched synthesis and write the patch
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/start.v
puts [exec python3 eco/sat_patch.py --patched $netlist_file --start $build_dir/start.v \
        --lef {*}$lef_files --out $build_dir/patch.tcl]

# Apply the patch: new nets, gates and registers, and the hand edits of changed registers'
# inputs
note_cells
remove_fillers
global_route -start_incremental
set ::eco_added {}
set ::eco_nets [dict create]
set ::eco_flops [dict create]
set ::eco_beside [dict create]
source $build_dir/patch.tcl
puts "patch: [llength $::eco_added] cells added"

# Place each unit's new cells as a group beside their fan-in and fan-out, the buffers behind
# the loop's registers beside those registers, and legalize them with every start cell locked.
# The level selector's mark holds long carry chains, so its cells are then spread between the
# registers that they join.
place_in_groups $::eco_added $::eco_beside
relax_new_cells $::eco_added $::eco_beside {u_level u_ahb} 30
legalize_new_cells
report_new_cells $::eco_added

# Clock the new registers, each group from a leaf buffer of its own, and take the scan enable
# of the nearest start register on the same clock
clock_new_flops 8
legalize_new_cells
dict for {name references} $::eco_flops {
  set flop [find_inst $name]
  set reference [nearest $flop [lmap reference $references {chain_inst $reference}]]
  [$flop findITerm SE] connect [[$reference findITerm SE] getNet]
}

# Stitch each unit's new registers into the clk_dp chain that passes nearest to them
set chains [read_chains $start_dir/reports/scan_chains.txt]
foreach unit {u_level u_dp_regs} {
  set flops {}
  dict for {name references} $::eco_flops {
    if {[string match $unit.* $name]} {
      lappend flops [find_inst $name]
    }
  }
  set best {}
  foreach chain $chains {
    lassign $chain index clock order
    if {$clock ne "clk_dp"} {
      continue
    }
    set anchor [nearest [lindex $flops 0] [lmap name $order {chain_inst $name}]]
    set gap [distance [lindex $flops 0] $anchor]
    if {$best eq {} || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  set chains [insert_into_chain $chains $best $flops]
}
write_chains $report_dir/scan_chains.txt $chains

# Repair setup and slew on the new logic alone: every start cell and net is held, and the new
# nets are timed by placement estimates
foreach inst [$block getInsts] {
  if {[dict exists $::cells_before [$inst getName]] || [dict exists $::eco_beside [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match *sat_net_* [$net getName]] && ![string match clknet_sat_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts [format "sat: setup %.1f ps at SS by placement estimates after the repair" [worst_slack max slow]]

# Reroute the touched nets incrementally and refill the rows
unroute_patched_nets
finish_eco sat

save_stage sat_routed
