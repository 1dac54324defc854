# Clock plan, tree tracing and delay pads

# Read the trunk plan into ::plan_limit and ::plan_taps (name instance tap leaf)
proc read_clock_plan {path} {
  set ::plan_limit [dict create]
  set ::plan_taps {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      limit {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
          error "clock plan $path: unreadable line '$line'"
        }
        dict set ::plan_limit [lindex $line 1] [lindex $line 2]
      }
      tap {
        lassign $line - name instance tap leaf
        if {[llength $line] != 5 || ![string is double -strict $tap] || ![string is double -strict $leaf]} {
          error "clock plan $path: unreadable line '$line'"
        }
        lappend ::plan_taps [list $name $instance $tap $leaf]
      }
      default {
        error "clock plan $path: unreadable line '$line'"
      }
    }
  }
  close $file
  foreach key {tap tap_target leaf port_registers insertion skew} {
    if {![dict exists $::plan_limit $key]} {
      error "clock plan $path: no limit $key"
    }
  }
  if {[llength $::plan_taps] == 0} {
    error "clock plan $path: no taps"
  }
}

# Buffers and inverters are the only cells that the tracing passes through
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk a clock net down through buffers and inverters. Returns the clock pins of the
# registers, gates and macros reached, and the nets that drive any of them directly.
proc clock_walk {net} {
  set leaves {}
  set leaf_nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [is_clock_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend leaves $iterm
        set drives_leaf 1
      }
    }
    if {$drives_leaf} {
      lappend leaf_nets $current
    }
  }
  return [list $leaves $leaf_nets]
}

proc clock_leaves {net} {
  return [lindex [clock_walk $net] 0]
}

proc leaf_nets {net} {
  return [lindex [clock_walk $net] 1]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pin of a tap: the clock input of the gate cell under the instance path, or the
# output of a trunk buffer of that name
proc tap_iterm {instance} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst ne "NULL" && [is_clock_buffer $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string first "$instance." [$inst getName]] == 0 && [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
  }
  return NULL
}

# Net that a tap drives: the gate's output, or the trunk buffer's own net
proc tap_net {instance} {
  set iterm [tap_iterm $instance]
  if {$iterm eq "NULL"} {
    return NULL
  }
  if {[$iterm isOutputSignal]} {
    return [$iterm getNet]
  }
  return [output_net [$iterm getInst]]
}

# Estimate from the placement. The estimate prices the nets above the registers' own by the
# clock layers, and the registers' own nets by M5, where most of them are routed; the
# platform's clock value is for a thin M2 wire.
proc clock_estimate {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Put a trunk cell on the row at y, on the free site nearest to x, and fix it there. Only
# fixed cells count as taken; detailed placement moves the others out of the way.
proc place_trunk_cell {inst x y} {
  set block [ord::get_db_block]
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $y} {
      set row $candidate
    }
  }
  set row_height [[$row getSite] getHeight]
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$other getBBox]
      if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set row_box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
  for {set step 0} {$step < 2000} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free site for [$inst getName] near [to_um $x] [to_um $y]"
}

# Faster flavours of a cell: LVT after RVT, then SLVT
proc faster_flavours {master_name} {
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour
  set order {R L SL}
  set faster {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    lappend faster $stem$next
  }
  return $faster
}

# Swap a cell to the fastest flavour of its master
proc fastest_flavour {inst} {
  set faster [faster_flavours [[$inst getMaster] getName]]
  if {[llength $faster]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $faster end]]
  }
}

# Insert a buffer and give it a plain name; insert_buffer appends a number to the one asked for
proc add_buffer {name cell args} {
  set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net {*}$args]]]
  $inst rename $name
  return $inst
}

# Take a pad out again, keeping the net on the given side of it
proc remove_pad {pad keep} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  if {$keep eq "input"} {
    set kept $input_net
    set dropped $output_net
  } else {
    set kept $output_net
    set dropped $input_net
  }
  foreach iterm [$dropped getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $kept
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $dropped
}

# Bring an arrival up to its aim with pads put in by insert_command, which returns the new
# pad. Each pad takes the one of cells that lands closest, and comes out again where even
# that is further off than without it. The arrival is measured by measure_command after a
# new estimate.
proc pad_to {label aim cells measure_command insert_command keep} {
  set arrival [{*}$measure_command]
  set count 0
  while {$aim - $arrival > 2.0 && $count < 24} {
    set pad [{*}$insert_command $count]
    estimate_parasitics -placement
    set best [list [[$pad getMaster] getName] [{*}$measure_command]]
    foreach master_name $cells {
      if {abs($aim - [lindex $best 1]) <= 2.0} {
        break
      }
      $pad swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set trial [{*}$measure_command]
      if {abs($aim - $trial) < abs($aim - [lindex $best 1])} {
        set best [list $master_name $trial]
      }
    }
    if {abs($aim - [lindex $best 1]) >= abs($aim - $arrival)} {
      remove_pad $pad $keep
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    incr count
    estimate_parasitics -placement
    set arrival [{*}$measure_command]
  }
  puts [format "%s: %d pads, %.1f ps against %.1f ps" $label $count $arrival $aim]
  return $arrival
}

# Late arrival at a pin in ps, rise edge
proc late_arrival {iterm} {
  return [get_property [sta::find_pin [iterm_name $iterm]] arrival_max_rise]
}

proc mean_arrival {leaves} {
  set sum 0.0
  foreach leaf $leaves {
    set sum [expr {$sum + [late_arrival $leaf]}]
  }
  return [expr {$sum / [llength $leaves]}]
}

# Time shift mode with every register clocked. The timer passes no edge through a clock
# gate whose test enable is held at 1, so scan_mode is left free, and the functional side
# of each root mux is disabled instead; scan_clk then reaches every register as it does in
# shift mode. Returns the root muxes by the name of their functional clock.
proc free_shift_clock {} {
  set block [ord::get_db_block]
  unset_case_analysis [get_ports scan_mode]
  set muxes [dict create]
  foreach port {clk_dp clk_obs hclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set mux [$iterm getInst]
        dict set muxes $port $mux
        set_disable_timing -from [[$iterm getMTerm] getName] -to Y [get_cells [string map {[ \\[ ] \\]} [$mux getName]]]
      }
    }
  }
  return $muxes
}

