# Release 1.3: threshold-voltage repair of the paths that the functional ECO touched

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source eco/power_procs.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/piedmont_power"}]
set setup_margin 15
set hold_guard 10

# Endpoints that the ECO touched: its new and changed registers, and the level loop's registers,
# whose paths run beside the new logic
set touched_patterns {
  u_level.* u_dp_regs.level_sat* u_dp_regs.saturated_seen* u_dp_regs.write_select* u_dp_regs.read_data*
  u_dp_regs.enable_bank* u_ahb.state* u_ahb.enable_store* u_ahb.arm_block* u_ahb.capture_obs* u_ahb.capture_high*
}

# The endpoints of the touched registers, and every endpoint under a slack, which takes in
# those whose paths cross a start net that gained a load
proc touched_endpoints {slack} {
  set endpoints {}
  foreach pattern $::touched_patterns {
    foreach pin [get_pins -quiet $pattern/D] {
      lappend endpoints [get_full_name $pin]
    }
  }
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max [sta::time_ui_sta $slack] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  return [lsort -unique $endpoints]
}

# Worst setup slack at an endpoint over every path group, in ps
proc endpoint_slack {name} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $name] -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_path {name} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $name] -group_path_count 1] {
    if {$worst eq {} || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Write release 1.2's slack at every touched endpoint, timed with the flow's own extraction
if {[info exists ::env(START_SLACK_ONLY)]} {
  set output_dir $build_dir
  set build_dir $start_dir
  load_corners final
  set build_dir $output_dir
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $start_dir/final.spef
  set file [open $report_dir/start_slack.txt w]
  foreach name [touched_endpoints 40] {
    set slack [endpoint_slack $name]
    if {$slack ne {}} {
      puts $file "$name $slack"
    }
  }
  close $file
  puts "start slack: written"
  exit
}

# Load the routed ECO with its own extraction
load_corners sat_routed
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/sat_routed.spef
set block [ord::get_db_block]
set file [open $report_dir/start_slack.txt]
while {[gets $file line] >= 0} {
  dict set start_slack [lindex $line 0] [lindex $line 1]
}
close $file

# Each touched endpoint must keep release 1.2's slack, and a new one the setup margin
proc target {name} {
  if {[dict exists $::start_slack $name]} {
    return [expr {min([dict get $::start_slack $name], $::setup_margin)}]
  }
  return $::setup_margin
}

# Swap the data cells on an endpoint's worst path to a faster flavour of the same outline,
# from the endpoint back, keeping each swap only if the endpoint gains and hold keeps its guard
proc repair_endpoint {name} {
  set path_end [worst_path $name]
  set swapped 0
  foreach point [lreverse [get_property $path_end points]] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq {}} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[dict exists $::clock_network [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach flavour [faster_flavours $master] {
      set before [endpoint_slack $name]
      set_master $inst $flavour
      if {[endpoint_slack $name] > $before + 0.05 && [cell_hold $inst] >= $::hold_guard &&
          [worst_slack min fast] >= $::hold_floor} {
        incr swapped
        break
      }
      set_master $inst $master
    }
    if {[endpoint_slack $name] >= [target $name]} {
      break
    }
  }
  return $swapped
}

# Worst hold slack at FF of the paths through a cell, in ps
proc cell_hold {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "inf" ? 1e9 : [sta::time_sta_ui $worst]}]
}

puts "clock network: [find_clock_network scan_clk] cells"
set hold_floor [expr {min($hold_guard, [worst_slack min fast])}]
puts [format "routed ECO: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack max slow] [worst_slack min fast]]
note_cells
set endpoints {}
foreach name [touched_endpoints $setup_margin] {
  if {[endpoint_slack $name] ne {}} {
    lappend endpoints $name
  }
}
puts "timing repair: [llength $endpoints] touched endpoints"
for {set round 1} {$round <= 6} {incr round} {
  set failing 0
  set swapped 0
  foreach name $endpoints {
    if {[endpoint_slack $name] < [target $name]} {
      incr failing
      incr swapped [repair_endpoint $name]
    }
  }
  puts "timing repair, round $round: $failing endpoints under their target, $swapped cells swapped"
  if {$failing == 0 || $swapped == 0} {
    break
  }
}

# Report what is left under the targets
set left 0
foreach name $endpoints {
  set slack [endpoint_slack $name]
  if {$slack < [target $name]} {
    incr left
    puts [format "timing repair: %s %.1f ps, target %.1f ps" $name $slack [target $name]]
  }
}
puts [format "timing repair: %d endpoints under their target; setup %.1f ps at SS, hold %.1f ps at FF" \
        $left [worst_slack max slow] [worst_slack min fast]]
report_changes "timing repair"
save_stage eco
