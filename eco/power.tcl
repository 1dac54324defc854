# Power recovery ECO on the routed release 1.1 database

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source eco/power_procs.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/piedmont_grid"}]
set start_parasitics $::env(START_PARASITICS)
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

# Keep the clock tree, the hold buffers, the SRAMs and the physical cells out of the recovery
note_cells
set kept [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class in {clock hold_buffer sram physical} && !("clock_leaves" in $measures && $class eq "clock")} {
    $inst setDoNotTouch 1
    dict incr kept $class
  }
}
puts "kept out of the recovery: $kept"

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
