# Clock plan and tree tracing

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

# Late arrival at a pin in ps, rise edge
proc late_arrival {iterm} {
  return [get_property [sta::find_pin [iterm_name $iterm]] arrival_max_rise]
}
