# Functional timing ECO on the routed design

source flow/common.tcl
source flow/corners.tcl
source flow/power_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
load_corners route
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal M2-M7 -clock M6-M7
read_spef $build_dir/route.spef

# Read the constraints again on the extracted parasitics, for the port budgets' reference
read_sdc $sdc_file
read_clock_plan flow/clock_plan.txt
report_stage_timing eco_before

# Trim the taps and the regions' leaves by the threshold flavour of their pads and tap
# buffers, which keeps every cell's outline and pins, so no wire moves
proc set_flavour {inst flavour} {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$flavour name
  $inst swapMaster [[ord::get_db] findMaster $name]
}

proc trim_flavours {label cells aim tolerance measure_command} {
  set value [{*}$measure_command]
  foreach inst $cells {
    if {abs($value - $aim) <= $tolerance} {
      break
    }
    regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
    set best [list $flavour $value]
    foreach flavour {R L SL} {
      set_flavour $inst $flavour
      set trial [{*}$measure_command]
      if {abs($trial - $aim) < abs([lindex $best 1] - $aim)} {
        set best [list $flavour $trial]
      }
    }
    set_flavour $inst [lindex $best 0]
    set value [lindex $best 1]
  }
  puts [format "%s: %.1f ps against %.1f ps" $label $value $aim]
}

proc cells_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc tap_latency {instance} {
  return [late_arrival [tap_iterm $instance]]
}

proc leaf_latency {instance} {
  return [mean_arrival [clock_leaves [tap_net $instance]]]
}

set target [dict get $plan_limit tap_target]
foreach tap $plan_taps {
  lassign $tap name instance budget leaf_budget
  trim_flavours "tap $name" [concat [cells_named clk_dp_pad_${name}_*] [cells_named clk_dp_tap_$name]] \
    $budget [expr {$target / 2.0}] [list tap_latency $instance]
  trim_flavours "leaves $name" [cells_named clk_dp_leaf_pad_${name}_*] $leaf_budget [expr {$target / 2.0}] \
    [list leaf_latency $instance]
}

# Give the buffers and inverters from each chain's last flop to its scan output the L
# flavour, which keeps their outlines and pins. On release 3.0's fourth layout the shift
# model's arcs to three scan outputs, through R inverters at slews of up to 78 ps, lay 1.10
# to 1.25 ps from the netlist, over the hand-off read-back's 1 ps.
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match *_R [[$driver getMaster] getName]]} {
      set_flavour $driver L
      incr swapped
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "scan outputs: $swapped buffers and inverters to L"

# Repair setup at SS and hold at FF on the extracted parasitics, keeping 18 ps of setup as
# the routing stage does
note_cells
remove_fillers
global_route -start_incremental
# Change only the cells of failing paths. Sized all together, the repair took 19,248 cells
# of paths that met back to L or SL and undid the threshold measure.
repair_timing -setup -setup_margin 18 -few_cells

# Give the flops of paths that the repair left under the margin a faster flavour, which the
# repair cannot, and repair those paths again
if {[speed_up_flops "flops" 18] > 0} {
  repair_timing -setup -setup_margin 18 -few_cells
}
repair_hold
finish_eco eco

# Stop on any violation the reroute leaves. With no net to reroute the router never ran, and
# the count is not to be had.
if {![catch {detailed_route_num_drvs} violations] && $violations > 0} {
  error "the reroute left $violations violations, see $report_dir/eco_drc.rpt"
}

save_stage eco
