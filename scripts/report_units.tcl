# Placed setup by unit

source flow/common.tcl
source flow/clock_procs.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
set out_file [expr {[info exists ::env(OUT_FILE)] ? $::env(OUT_FILE) : "$report_dir/units.txt"}]

# Load the slow corner only, as for setup sign-off
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 0
read_sdc constraints/piedmont_func.sdc
source $platform_dir/setRC.tcl

# Set the clock plan's latencies: taps at their budgets, every other clk_dp pin at the leaf budget
read_clock_plan flow/clock_plan.txt
set leaf_latency [lsort -unique [lmap tap $plan_taps {lindex $tap 3}]]
if {[llength $leaf_latency] != 1} {
  error "the clock plan gives more than one leaf budget"
}
set_clock_latency $leaf_latency [get_clocks clk_dp]
set_clock_latency -clock clk_dp $leaf_latency [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        set_clock_latency -clock clk_dp $leaf_latency [sta::find_pin [iterm_name $iterm]]
      }
    }
  }
}
foreach tap $plan_taps {
  set iterm [tap_iterm [lindex $tap 1]]
  if {$iterm ne "NULL" && [$iterm isInputSignal]} {
    set_clock_latency -clock clk_dp [lindex $tap 2] [sta::find_pin [iterm_name $iterm]]
  }
}
estimate_parasitics -placement

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Unit of a pin: the instance path up to the first register or cell name
proc unit_of {name} {
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    return ports
  }
  if {[regexp {^(g_lane\[\d\]\.u_[a-z]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Collect every clk_dp endpoint's worst setup path
puts "units: timing every clk_dp endpoint at SS"
set ends [find_timing_paths -path_delay max -path_group clk_dp -group_path_count 200000 -endpoint_path_count 1]
set report [open $out_file w]
puts $report "Placed setup at SS by unit, stage $stage"
puts $report ""
puts $report "Functional mode, constraints/piedmont_func.sdc, clk_dp at [format %.1f [get_property [get_clocks clk_dp] period]] ps,"
puts $report "clocks ideal at the clock plan's budgets, parasitics estimated from the placement. Each"
puts $report "endpoint counts once, with its worst path, under the unit that holds the endpoint."
puts $report ""

set units {}
set total 0
foreach path_end $ends {
  set slack [ps [$path_end slack]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
  set unit [unit_of $end]
  incr total
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create worst $slack start $start end $end failing 0 count 0 tns 0.0 close 0]
  }
  dict with units $unit {
    incr count
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < -33.9} {
      incr close
    }
    if {$slack < $worst} {
      set worst $slack
      set start $start
      set end $end
    }
  }
}

# Write one row a unit, worst first
puts $report [format "  %-20s %8s %9s %8s %10s %9s  %s" unit "WNS" endpoints failing "TNS" "below 5%" "worst start / end"]
set rows [lsort -real -index 1 [lmap unit [dict keys $units] {list $unit [dict get $units $unit worst]}]]
foreach row $rows {
  set unit [lindex $row 0]
  dict with units $unit {
    puts $report [format "  %-20s %8.1f %9d %8d %10.1f %9d  %s" $unit $worst $count $failing $tns $close $start]
    puts $report [format "  %-20s %8s %9s %8s %10s %9s  %s" "" "" "" "" "" "" $end]
  }
}
puts $report ""
puts $report "  Below 5% counts the endpoints whose slack is below -33.9 ps, 5% of the period."

# Write the named paths: the decision loop, the lane SRAM reads and the port paths
proc group_row {report label args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "  %-34s %8s  %s" $label - "no path found"]
    return
  }
  set path_end [lindex $paths 0]
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $report [format "  %-34s %8.1f  %s" $label [ps [$path_end slack]] $start]
  puts $report [format "  %-34s %8s  %s" "" "" $end]
}

puts $report ""
puts $report "Named paths, worst setup slack at SS"
puts $report ""
puts $report [format "  %-34s %8s  %s" path slack "start / end"]
group_row $report "decision loop into slot_term" -to [get_pins -hierarchical u_level.slot_term*/D]
group_row $report "decision loop into slot_sum_1" -to [get_pins -hierarchical u_level.slot_sum_1*/D]
group_row $report "decision loop into level_now" -to [get_pins -hierarchical u_level.level_now*/D]
group_row $report "decision loop into error_1" -to [get_pins -hierarchical u_level.error_1*/D]
group_row $report "decision loop into partial" -to [get_pins -hierarchical u_level.partial*/D]
foreach lane {0 1 2 3} {
  foreach bank {low high} {
    set ram [sta::find_instance "g_lane\\\[$lane\\\].u_lane.u_lut.u_ram_$bank"]
    if {$ram eq "NULL" || $ram eq ""} {
      error "no $bank LUT bank in lane $lane"
    }
    group_row $report "lane $lane $bank bank read" -from $ram
    group_row $report "lane $lane $bank bank gate enable" \
      -to [get_pins "g_lane\\\[$lane\\\].u_lane.u_lut.u_gate_$bank.u_cell/ENA"]
  }
}
foreach lane {0 1 2 3} {
  group_row $report "lane $lane phase into stage 9" -to [get_pins -hierarchical "g_lane\\\[$lane\\\].u_lane.phase_9*/D"]
}
group_row $report "I/Q ports in" -from [get_ports {iq_i* iq_q* iq_valid iq_tx_on}]
group_row $report "edge frame out" -to [get_ports dtc_*]
close $report
puts [exec cat $out_file]
