# Power recovery ECO on the routed release 1.1 database

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source eco/power_procs.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/piedmont_grid"}]
set start_parasitics $::env(START_PARASITICS)
set start_power $::env(START_POWER)
set measures [expr {[info exists ::env(POWER_MEASURES)] ? $::env(POWER_MEASURES) : "threshold"}]
set setup_margin 15
set hold_margin 5
# Own hold at FF read up to 9.1 ps better than the sign-off's on release 1.1, so no change
# stays on a hold path with under 10 ps
set hold_guard 10
puts "measures: $measures"

# Load release 1.1 at both corners. The sign-off's extraction of release 1.1 stays valid for
# every net whose wires the ECO leaves alone, and it times within 0.3 ps of the sign-off.
set output_dir $build_dir
set build_dir $start_dir
load_corners final
set build_dir $output_dir
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $start_parasitics
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set hold_before [worst_slack min fast]
puts [format "release 1.1: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack max slow] $hold_before]
set violators_before [limit_violators]
puts "release 1.1: [dict size $violators_before] cells drive a pin over a slew, load or fanout limit"

# Keep the clock network, the hold buffers, the SRAMs and the physical cells out of the recovery
# scan_clk is a clock in shift mode only
puts "clock network: [find_clock_network scan_clk] cells"
note_cells
set kept [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class in {clock hold_buffer sram physical}} {
    $inst setDoNotTouch 1
    dict incr kept $class
  }
}
puts "kept out of the recovery: $kept"

# Slow the clock trees below the gates from SL to L, then trim each region's leaf pads back
# toward the leaf budget where a faster pad exists. The trunk, its pads and the gates stay.
if {"clock_leaves" in $measures} {
  read_clock_plan flow/clock_plan.txt
  set tree {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [dict exists $::clock_network [$inst getName]] &&
        [flavour_of [[$inst getMaster] getName]] eq "SL"} {
      lappend tree $inst
    }
  }
  foreach tap $::plan_taps {
    lassign $tap name instance budget leaf_budget
    dict set leaves_before $name [leaf_latency $instance]
  }
  foreach inst $tree {
    $inst setDoNotTouch 0
    set_master $inst [regsub {_SL$} [[$inst getMaster] getName] _L]
  }
  puts "clock trees: [llength $tree] buffers from SL to L"

  # With common_leaves, every region's leaves move by the rise of the regions whose pads
  # cannot be made faster, so that the port registers in the lanes and the front stay
  # together; the capture region holds its latency. A shift measured in one session does
  # not depend on the parasitics' offset against the clock check.
  set shift 0.0
  if {"common_leaves" in $measures} {
    set rises {}
    foreach tap $::plan_taps {
      lassign $tap name instance
      set faster 0
      foreach pad [cells_named clk_dp_leaf_pad_${name}_*] {
        if {[flavour_of [[$pad getMaster] getName]] ne "SL"} {
          set faster 1
        }
      }
      if {!$faster} {
        lappend rises [expr {[leaf_latency $instance] - [dict get $leaves_before $name]}]
      }
    }
    if {[llength $rises]} {
      set shift [expr {[tcl::mathop::+ {*}$rises] / [llength $rises]}]
    }
    puts [format "clock trees: leaves aimed %.1f ps later, the mean rise of %d regions without a faster pad" \
      $shift [llength $rises]]
  }
  foreach tap $::plan_taps {
    lassign $tap name instance budget leaf_budget
    set pads [cells_named clk_dp_leaf_pad_${name}_*]
    foreach pad $pads {
      $pad setDoNotTouch 0
    }
    set swapped [leaf_latency $instance]
    if {"common_leaves" in $measures} {
      set leaf_budget [expr {[dict get $leaves_before $name] + ($name eq "capture" ? 0.0 : $shift)}]
    }
    set trimmed [trim_pads $pads $leaf_budget [list leaf_latency $instance]]
    puts [format "leaves %s: %.1f ps before, %.1f ps after the swap, %.1f ps after trimming %d pads, aim %.1f ps" \
      $name [dict get $leaves_before $name] $swapped $trimmed [llength $pads] $leaf_budget]
  }
}

# Swap data cells and flops to a slower flavour, one cell at a time, most slack first, and
# keep a swap only where every path through the cell keeps the setup margin. The kit's R, L
# and SL cells of one function share outline and pins, so no cell moves and no wire changes.
if {"threshold" in $measures} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [cell_class $inst] ni {logic arithmetic repair flop}} {
      continue
    }
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour in {L SL}} {
      set slack [cell_slack $inst]
      if {$slack >= $setup_margin + 2.0} {
        lappend candidates [list $slack [$inst getName]]
      }
    }
  }
  puts "threshold swaps: [llength $candidates] candidates"

  # Take the cells that save the most first: release 1.1's internal power of the cell, times
  # the share that an R cell saves (about 0.58 of an SL cell's and 0.26 of an L cell's energy)
  if {"power_order" in $measures} {
    set internal [read_instance_power $start_power]
    set ordered {}
    foreach candidate $candidates {
      set inst [find_inst [lindex $candidate 1]]
      set share [expr {[flavour_of [[$inst getMaster] getName]] eq "SL" ? 0.58 : 0.26}]
      set power [expr {[dict exists $internal [plain_name $inst]] ? [dict get $internal [plain_name $inst]] : 0.0}]
      lappend ordered [list [expr {$power * $share}] [lindex $candidate 1]]
    }
    set candidates $ordered
    puts "threshold swaps: ordered by the power that each saves"
  }
  set tried 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [find_inst [lindex $candidate 1]]
    set master [[$inst getMaster] getName]
    set kept 0
    foreach flavour [expr {[flavour_of $master] eq "SL" ? {R L} : {R}}] {
      set_master $inst [regsub {_(L|SL)$} $master _$flavour]
      if {[cell_slack $inst] >= $setup_margin} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      set_master $inst $master
    }
    if {[incr tried] % 2000 == 0} {
      puts "threshold swaps: $tried tried, setup [format %.1f [worst_slack max slow]] ps"
    }
  }
  report_changes "threshold swaps"
}

# Undo the changes on every cell that drives a pin over a limit
for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  dict for {name corner} [limit_violators] {
    if {[dict exists $violators_before $name] || ![dict exists $::cells_before $name]} {
      continue
    }
    set inst [find_inst $name]
    set master [lindex [dict get $::cells_before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      set_master $inst $master
      incr undone
    }
  }
  puts "limits, round $round: $undone changes undone"
  if {$undone == 0} {
    break
  }
}

# Undo the changes on paths that end under either margin
proc undo_on_paths {kind corner margin} {
  set undone 0
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq {}} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $cell]
      set name [$db_inst getName]
      if {[dict exists $::cells_before $name]} {
        set master [lindex [dict get $::cells_before $name] 0]
        if {[[$db_inst getMaster] getName] ne $master} {
          set_master $db_inst $master
          incr undone
        }
      }
    }
  }
  return $undone
}

for {set round 1} {$round <= 5} {incr round} {
  set undone [expr {[undo_on_paths max slow $setup_margin] + [undo_on_paths min fast $hold_guard]}]
  puts "margins, round $round: $undone changes undone"
  if {$undone == 0} {
    break
  }
}

# Release the kept cells, report and save
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
report_changes "power ECO"
set setup [worst_slack max slow]
set hold [worst_slack min fast]
puts [format "power ECO: setup %.1f ps at SS, hold %.1f ps at FF, on release 1.1's extraction" $setup $hold]
puts "power ECO: [dict size [limit_violators]] cells drive a pin over a slew, load or fanout limit"
if {$setup < $setup_margin || $hold < min($hold_margin, $hold_before - 0.5)} {
  error "power ECO: the margins of $setup_margin ps setup and $hold_margin ps hold are not kept"
}
save_stage final
