# Power recovery helpers

# Every cell between a clock port and the clock pins of registers and SRAMs: muxes, the
# trunk's buffers and pads, gates and trees. Registers and SRAMs end the walk.
# Ports of clocks that the loaded constraints do not define can be added.
proc find_clock_network {{extra_ports {}}} {
  set ::clock_network [dict create]
  set ports $extra_ports
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  set pending {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
        continue
      }
      dict set ::clock_network [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict size $::clock_network]
}

proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    return physical
  }
  if {[dict exists $::clock_network $name] || [string match ICG* $master]} {
    return clock
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
    return flop
  }
  if {[string match hold* $name]} {
    return hold_buffer
  }
  if {[regexp {^(rebuffer|split|wire|input|output|load_slew|remap|gate_clone|clone)} $name]} {
    return repair
  }
  if {[regexp {^(FA|HA|MAJ|XOR|XNOR)} $master]} {
    return arithmetic
  }
  return logic
}

proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# Function and size of a master, without its threshold voltage
proc cell_kind {master_name} {
  return [regsub {_(R|L|SL)$} $master_name ""]
}

proc set_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  $inst swapMaster $master
}

# Instance by its database name
proc find_inst {name} {
  return [[ord::get_db_block] findInst $name]
}

# Worst slack of a check over all endpoints of one corner, in ps
proc worst_slack {kind corner} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "no $kind paths at $corner"
  }
  return $worst
}

# Drivers of the pins that break a slew, capacitance or fanout limit at either corner
proc limit_violators {} {
  set drivers [dict create]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      set pin [sta::find_pin [lindex $line 0]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        dict set drivers [$inst getName] $corner
      }
    }
  }
  return $drivers
}

# Every cell whose master differs from the note, with its class and both masters
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      lappend changed [list $name added [cell_class $inst] "" [[$inst getMaster] getName]]
      continue
    }
    lassign [dict get $::cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      lappend changed [list $name changed [cell_class $inst] $master [[$inst getMaster] getName]]
    }
  }
  return $changed
}

# Count the changes by class and by the move between flavours or sizes
proc report_changes {label} {
  set counts [dict create]
  foreach change [changed_cells] {
    lassign $change name how class from to
    if {$how eq "added"} {
      dict incr counts "$class added"
    } elseif {[cell_kind $from] eq [cell_kind $to]} {
      dict incr counts "$class [flavour_of $from] to [flavour_of $to]"
    } else {
      dict incr counts "$class resized"
    }
  }
  set removed 0
  dict for {name entry} $::cells_before {
    if {[find_inst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "$label: changes by class"
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-32s %6d" $key [dict get $counts $key]]
  }
  puts [format "  %-32s %6d" removed $removed]
}

# Worst setup slack at SS of the paths through a cell, in ps; a register's paths through its
# inputs end there and those through its output start there
proc cell_slack {inst} {
  set worst inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [sta::find_pin [iterm_name $iterm]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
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

# Mean late arrival at SS of a tap's leaves, in ps
proc leaf_latency {instance} {
  return [mean_arrival [clock_leaves [tap_net $instance]]]
}

# Give each pad in turn the flavour that brings the measure nearest to the aim
proc trim_pads {pads aim measure_command} {
  set value [{*}$measure_command]
  foreach pad $pads {
    set master [[$pad getMaster] getName]
    set best [list [flavour_of $master] $value]
    foreach flavour {R L SL} {
      set_master $pad [regsub {_(R|L|SL)$} $master _$flavour]
      set trial [{*}$measure_command]
      if {abs($trial - $aim) < abs([lindex $best 1] - $aim)} {
        set best [list $flavour $trial]
      }
    }
    set_master $pad [regsub {_(R|L|SL)$} $master _[lindex $best 0]]
    set value [lindex $best 1]
  }
  return $value
}

# Internal power of each instance in watts, from a sign-off power report
proc read_instance_power {path} {
  set power [dict create]
  set file [open $path]
  gets $file header
  if {[lrange [split $header "\t"] 0 2] ne {instance cell internal_w}} {
    error "$path: unexpected header '$header'"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set power [lindex $fields 0] [lindex $fields 2]
  }
  close $file
  if {[dict size $power] == 0} {
    error "$path: no instance"
  }
  return $power
}

# Undo the noted changes on every cell of the paths that end under a margin
proc undo_on_paths {kind corner margin} {
  set undone 0
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq {}} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $::cells_before $name]} {
        set master [lindex [dict get $::cells_before $name] 0]
        if {[[$inst getMaster] getName] ne $master} {
          set_master $inst $master
          incr undone
        }
      }
    }
  }
  return $undone
}

# Give every data cell and flop in L or SL the slowest flavour that keeps each path through
# it at the setup margin, most slack first. The kit's R, L and SL cells of one function share
# outline and pins, so no cell moves and no wire changes. The clock network, hold buffers,
# SRAMs and physical cells keep their cells. Changes on a cell that then drives a pin over a
# slew, load or fanout limit, or that sit on a path under the margin, are undone.
proc recover_threshold {label setup_margin} {
  set block [ord::get_db_block]
  find_clock_network scan_clk
  note_cells
  set violators_before [limit_violators]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [cell_class $inst] ni {logic arithmetic repair flop}} {
      continue
    }
    if {[flavour_of [[$inst getMaster] getName]] in {L SL}} {
      set slack [cell_slack $inst]
      if {$slack >= $setup_margin + 2.0} {
        lappend candidates [list $slack [$inst getName]]
      }
    }
  }
  puts "$label: [llength $candidates] candidates with [expr {$setup_margin + 2.0}] ps of setup slack or more"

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
    if {[incr tried] % 5000 == 0} {
      puts "$label: $tried tried, setup [format %.1f [worst_slack max slow]] ps"
    }
  }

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
    incr undone [undo_on_paths max slow $setup_margin]
    puts "$label, round $round: $undone changes undone on limits and the margin"
    if {$undone == 0} {
      break
    }
  }
  report_changes $label
}

# Give the flops at either end of every path under the setup margin the next faster flavour.
# The resizer may not use scan flops, so its repair cannot do this.
proc speed_up_flops {label margin} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set flops [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq {}} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set flops [$inst getName] $inst
        }
      }
    }
    set changed 0
    dict for {name inst} $flops {
      set master [[$inst getMaster] getName]
      set faster [dict get {R L L SL SL {}} [flavour_of $master]]
      if {$faster ne {}} {
        set_master $inst [regsub {_(R|L|SL)$} $master _$faster]
        incr changed
      }
    }
    puts "$label, round $round: [dict size $flops] flops on paths under $margin ps, $changed made faster"
    incr total $changed
    if {$changed == 0} {
      break
    }
  }
  return $total
}

# Give every data cell and flop with setup slack to spare the smallest drive of its function
# and flavour that keeps each path through it at the setup margin, most slack first. A
# smaller drive has a narrower outline at the same origin, so the placement stays legal. The
# clock network, hold buffers, SRAMs and physical cells keep their cells. Changes on a cell
# that then drives a pin over a slew, load or fanout limit, or that sit on a path under the
# margin, are undone.
proc recover_drive {label setup_margin} {
  set block [ord::get_db_block]
  find_clock_network scan_clk
  note_cells
  set violators_before [limit_violators]

  # List each function's drives in one flavour, smallest first
  set drives [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.*?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $name -> kind drive flavour] && $name ne "BUFx16f_ASAP7_75t_$flavour"} {
        dict lappend drives "$kind $flavour" [list [expr {[$master getWidth] * [$master getHeight]}] $name]
      }
    }
  }

  # Leave out the cells that only shift mode times: the scan_en tree and the cells from each
  # chain's last flop to its scan output, whose slews the shift model's read-back depends on
  set shift_only {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        dict set shift_only [$inst getName] 1
        lappend queue [output_net $inst]
      }
    }
  }
  foreach bterm [$block getBTerms] {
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
      dict set shift_only [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "$label: [dict size $shift_only] cells of the scan enable and scan outputs left out"

  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $shift_only [$inst getName]] ||
        [cell_class $inst] ni {logic arithmetic repair flop}} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(.*?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind drive flavour]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set smaller [lmap entry [lsort -integer -index 0 [dict get $drives "$kind $flavour"]] {
      expr {[lindex $entry 0] < $area ? [lindex $entry 1] : [continue]}
    }]
    if {$smaller eq {}} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "inf" && $slack >= $setup_margin + 2.0} {
      lappend candidates [list $slack [$inst getName] $smaller]
    }
  }
  puts "$label: [llength $candidates] candidates with [expr {$setup_margin + 2.0}] ps of setup slack or more"

  set tried 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name smaller
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    set kept 0
    foreach trial $smaller {
      set_master $inst $trial
      if {[cell_slack $inst] >= $setup_margin} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      set_master $inst $master
    }
    if {[incr tried] % 5000 == 0} {
      puts "$label: $tried tried, setup [format %.1f [worst_slack max slow]] ps"
    }
  }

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
    incr undone [undo_on_paths max slow $setup_margin]
    puts "$label, round $round: $undone changes undone on limits and the margin"
    if {$undone == 0} {
      break
    }
  }
  report_changes $label
}
