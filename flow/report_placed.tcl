# Placed timing report

source flow/common.tcl
load_stage detail_place
set block [ord::get_db_block]

# Ideal clocks at the planned latencies: every clk_dp leaf at 280 ps, each regional gate at
# its tap at 120 ps
set leaf_latency 280
set tap_latency 120
set_clock_latency $leaf_latency [get_clocks clk_dp]

# A pin latency also holds for every pin behind it, so the leaves get their own
set_clock_latency -clock clk_dp $leaf_latency [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        set_clock_latency -clock clk_dp $leaf_latency [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_gate.u_gate_* [plain_name $inst]] && [string match ICG* [[$inst getMaster] getName]]} {
    set_clock_latency -clock clk_dp $tap_latency [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}

estimate_parasitics -placement

# Summarize each clock: worst slack, total negative slack and failing endpoints
set summary [open $report_dir/placed_timing.txt w]
puts $summary [format "%-10s %-6s %10s %12s %9s %9s" clock check "WNS (ps)" "TNS (ps)" failing endpoints]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {check kind} {setup max hold min} {
    set worst {}
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_delay $kind -path_group $name -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $ends {
      set slack [$path_end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq {}} {
      puts $summary [format "%-10s %-6s %10s %12s %9s %9s" $name $check - - - 0]
      continue
    }
    puts $summary [format "%-10s %-6s %10.1f %12.1f %9d %9d" $name $check \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $ends]]
  }
}
close $summary
puts [exec cat $report_dir/placed_timing.txt]

# Worst paths of each clock and the clock gating checks
set paths $report_dir/placed_paths.txt
file delete -force $paths
foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $paths
}
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
report_design_area


# Density map: cell area over the free area of each 10 um bin, north row first
set bin [um 10.0]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_area($column,$row) 0.0
    set free_area($column,$row) [expr {double(min($bin, [$core xMax] - [$core xMin] - $column * $bin)) * min($bin, [$core yMax] - [$core yMin] - $row * $bin)}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set macro [[$inst getMaster] isBlock]
  if {!$macro && [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE}} {
    continue
  }
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
      set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
      set bottom [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
      set top [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
      set overlap [expr {double($right - $left) * ($top - $bottom)}]
      if {$macro} {
        set free_area($column,$row) [expr {$free_area($column,$row) - $overlap}]
      } else {
        set cell_area($column,$row) [expr {$cell_area($column,$row) + $overlap}]
      }
    }
  }
}
set map [open $report_dir/placed_density.txt w]
puts $map "cell density in percent per 10 um bin, north row first, -- where a macro covers the bin"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    if {$free_area($column,$row) < 0.2 * $bin * $bin} {
      append line " --"
    } else {
      append line [format " %2d" [expr {min(99, round(100.0 * $cell_area($column,$row) / $free_area($column,$row)))}]]
    }
  }
  puts $map $line
}
close $map
puts [exec cat $report_dir/placed_density.txt]
