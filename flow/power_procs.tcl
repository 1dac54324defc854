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
