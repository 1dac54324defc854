# Floorplan and scan check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]

# Targets of the specification
set aspect_target 1.6
set aspect_tolerance 0.02
# Release 6.0's outline, derived from the netlist at the starting utilization of 54%, and
# its SRAM places; the legal placement lies between the starting utilization's lower bound
# and ten points under 70%, which leaves the clock tree and hold buffers room
set die_planned {183.168 114.480}
set core_planned {2.160 2.160 181.008 112.320}
set macro_table [expr {[info exists ::env(MACRO_TABLE)] ? $::env(MACRO_TABLE) : "tests/reference/release_6.0_macros.txt"}]
set utilization_low 53.0
set utilization_high 60.0
set halo_least 1.08
set chain_count 16
set chain_limit 600
set top_layer 7
set trunk_band 0.5
set functional_clocks {clk_dp clk_obs hclk}
set pin_sides {
  iq_*      left
  obs_*     bottom
  clk_obs   bottom
  rst_obs_n bottom
  dtc_*     right
  clk_dp    right
  rst_dp_n  right
  ahb_*     top
  hclk      top
  hresetn   top
  scan_*    top
}

foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeregfile_128x64] {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Run one check; an error inside it is a failure, never a pass. ONLY names the checks to run
# on a later stage's layout, where the floorplan's own rules no longer hold.
set only [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
if {$only ne ""} {
  puts "floorplan check: only $only on $def_file"
}
proc check {name body} {
  if {$::only ne "" && $name ni $::only} {
    return
  }
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc plain_name {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set y_centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
puts "checking $def_file"

check outline {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

check outline_size {
  set die_size [list [um [$die dx]] [um [$die dy]]]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set equal 1
  foreach have [concat $die_size $core_box] want [concat $die_planned $core_planned] {
    if {abs($have - $want) > 0.0005} {
      set equal 0
    }
  }
  result outline_size $equal [format "die %.3f x %.3f um (%.0f um2), core %.3f %.3f %.3f %.3f, planned %s and %s" \
    {*}$die_size [expr {[lindex $die_size 0] * [lindex $die_size 1]}] {*}$core_box $die_planned $core_planned]
}

check placement {
  set unplaced 0
  set cells 0
  foreach inst [$block getInsts] {
    incr cells
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result placement [expr {$cells > 0 && $unplaced == 0}] "$cells instances, $unplaced not placed"
}

check utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  result utilization [expr {$percent >= $utilization_low && $percent <= $utilization_high}] \
    [format "%.1f%% of the core, allowed %.0f to %.0f%%" $percent $utilization_low $utilization_high]
}

# Collect the macros by kind
set luts {}
set captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend luts $inst
  } else {
    lappend captures $inst
  }
}

check macro_count {
  result macro_count [expr {[llength $luts] == 8 && [llength $captures] == 2}] \
    "[llength $luts] LUT banks, [llength $captures] capture SRAMs"
}

check keepouts {
  set problems {}
  set macros [concat $luts $captures]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[plain_name $inst] leaves the core"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend problems "[plain_name $inst] has no halo"
      continue
    }
    foreach side {xMin yMin xMax yMax} {
      if {[um [$halo $side]] < $halo_least - 1e-6} {
        lappend problems "[plain_name $inst] halo $side [um [$halo $side]] um"
      }
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
          [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend problems "[plain_name $inst] overlaps [plain_name $other]"
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set keep [expr {round($halo_least * $units)}]
      if {[$cell xMax] > [$box xMin] - $keep && [$cell xMin] < [$box xMax] + $keep &&
          [$cell yMax] > [$box yMin] - $keep && [$cell yMin] < [$box yMax] + $keep} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    lappend problems "$intruders cells inside a macro or its halo"
  }
  result keepouts [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros inside the core, halos of $halo_least um kept"}]
}

# The outer bank of a lane lies against the edge, and the inner one a bank and a
# channel of two halos further in
check macro_orientation {
  set problems {}
  set bank_step 23.76
  foreach inst $luts {
    if {![regexp {g_lane\[(\d)\]} [plain_name $inst] -> lane]} {
      lappend problems "[plain_name $inst] is in no lane"
      continue
    }
    set box [$inst getBBox]
    set north [expr {$lane < 2}]
    if {[$inst getOrient] ne "MY"} {
      lappend problems "[plain_name $inst] is [$inst getOrient], not MY (FN)"
    }
    set outer [expr {$north ? "u_ram_high" : "u_ram_low"}]
    set step [expr {[string match "*.$outer" [plain_name $inst]] ? 0 : round($bank_step * $units)}]
    if {$north && [$box yMax] != [$core yMax] - $step || !$north && [$box yMin] != [$core yMin] + $step} {
      lappend problems "[plain_name $inst] is not stacked against the [expr {$north ? "north" : "south"} ] edge"
    }
    set lut_x($lane) [$box xMin]
  }
  foreach {west east} {0 1 2 3} {
    if {[info exists lut_x($west)] && [info exists lut_x($east)] && $lut_x($west) >= $lut_x($east)} {
      lappend problems "lane $west lies east of lane $east"
    }
  }
  foreach inst $captures {
    set box [$inst getBBox]
    set north [string match u_tx_capture* [plain_name $inst]]
    if {[$inst getOrient] ne "MY"} {
      lappend problems "[plain_name $inst] is [$inst getOrient], not MY (FN)"
    }
    if {[$box xMin] != [$core xMin] || $north && [$box yMax] != [$core yMax] || !$north && [$box yMin] != [$core yMin]} {
      lappend problems "[plain_name $inst] is not in the [expr {$north ? "north" : "south"}]-west corner"
    }
  }
  result macro_orientation [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "pin faces toward the logic, LUT banks stacked on their edges"}]
}

# Each SRAM at its place in release 6.0's table, in its orientation
check macro_places {
  set problems {}
  set file [open $macro_table]
  set listed 0
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 4} {
      lappend problems "unreadable row '$line'"
      continue
    }
    lassign $line name x y orient
    incr listed
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      lappend problems "$name missing"
      continue
    }
    lassign [$inst getLocation] have_x have_y
    set have_orient [expr {[$inst getOrient] eq "MY" ? "FN" : [$inst getOrient]}]
    if {$have_x != round($x * $units) || $have_y != round($y * $units) || $have_orient ne $orient} {
      lappend problems [format "%s at %.3f %.3f %s, table %s %s %s" $name [um $have_x] [um $have_y] $have_orient $x $y $orient]
    }
  }
  close $file
  set placed [expr {[llength $luts] + [llength $captures]}]
  if {$listed != $placed} {
    lappend problems "$listed SRAMs in the table, $placed in the layout"
  }
  result macro_places [expr {$listed > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$listed SRAMs at the places of $macro_table"}]
}

check pin_sides {
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side {}
    foreach {pattern wanted} $pin_sides {
      if {[string match $pattern $name]} {
        set side $wanted
        break
      }
    }
    set box [$bterm getBBox]
    set actual [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" :
                      [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
    if {$side eq {}} {
      lappend problems "$name has no side in the plan"
    } elseif {$side ne $actual} {
      lappend problems "$name on $actual, planned $side"
    }
    if {$name eq "clk_dp" && abs(([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) > $units} {
      lappend problems "clk_dp is not at the middle of the east edge"
    }
    incr count
  }
  result pin_sides [expr {$count > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$count signal pins on their planned sides"}]
}

check clock_gates {
  set problems {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match u_gate.u_gate_* [plain_name $inst]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "[plain_name $inst] is not fixed"
    }
    if {[$box yMax] < $y_centre - $units * 0.3 || [$box yMin] > $y_centre + $units * 0.3} {
      lappend problems "[plain_name $inst] is off the trunk"
    }
  }
  result clock_gates [expr {$gates == 7 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$gates regional gates fixed on the trunk"}]
}

check trunk_channel {
  set blocked 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$wire yMax] > $y_centre - $trunk_band * $units && [$wire yMin] < $y_centre + $trunk_band * $units} {
          incr blocked
        }
      }
    }
  }
  result trunk_channel [expr {$blocked == 0}] "$blocked M6 supply shapes within $trunk_band um of the centre line"
}

# Scan chains
proc clock_roots {net} {
  global root_memo
  if {[info exists root_memo($net)]} {
    return $root_memo($net)
  }
  set root_memo($net) {}
  set roots {}
  foreach bterm [$net getBTerms] {
    lappend roots [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [is_flop [$iterm getInst]]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend roots {*}[clock_roots [$input getNet]]
      }
    }
  }
  set root_memo($net) [lsort -unique $roots]
  return $root_memo($net)
}

proc domain_of {flop} {
  set roots {}
  foreach root [clock_roots [[$flop findITerm CLK] getNet]] {
    if {$root in $::functional_clocks} {
      lappend roots $root
    }
  }
  return [expr {[llength $roots] == 1 ? [lindex $roots 0] : "none"}]
}

proc source_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_flop $driver]} {
      lappend found $driver
    } elseif {$depth > 0} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[source_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Loads of a net, seen through buffers and inverters
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

check scan_chains {
  set problems {}
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
    } elseif {[regexp {^DFF} $master] && ![string match DFFASR* $master]} {
      incr plain_flops
      lappend problems "[plain_name $inst] is not a scan flop"
    }
  }
  set seen [dict create]
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$index\] is missing or unconnected"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last {}
    while 1 {
      set next {}
      set reached_out 0
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$index\]"} {
            set reached_out 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {$reached_out || [llength $next] != 1 || $length > $chain_limit * 2} {
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $seen $flop]} {
        lappend problems "[plain_name $flop] is in two chains"
        break
      }
      dict set seen $flop $index
      lappend domains [domain_of $flop]
      set last $flop
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$reached_out} {
      lappend problems "chain $index does not reach scan_out\[$index\] ($length flops traced)"
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1 || $domains eq "none"} {
      lappend problems "chain $index spans the clock domains {$domains}"
    }
    if {$length > $chain_limit} {
      lappend problems "chain $index holds $length flops"
    }
    if {$last ne {}} {
      foreach source [source_flops [[$last findITerm D] getNet] 6] {
        if {![string match SDF* [[$source getMaster] getName]] || [domain_of $source] ne [lindex $domains 0]} {
          lappend problems "chain $index ends on a synchronizer's first stage"
          break
        }
      }
    }
    lappend lengths $length
  }
  if {[dict size $seen] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain"
  }

  # Every scan enable pin hangs on the scan_en port, through buffers only
  set scan_en [$block findBTerm scan_en]
  set enabled 0
  if {$scan_en ne "NULL" && [$scan_en getNet] ne "NULL"} {
    foreach load [loads_through_buffers [$scan_en getNet]] {
      if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SE"} {
        incr enabled
      }
    }
  }
  if {$enabled != $scan_flops} {
    lappend problems "$enabled of $scan_flops SE pins reach scan_en"
  }
  result scan_chains [expr {$scan_flops > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$scan_flops flops in $chain_count chains of {$lengths}"}]
}

check routing_layers {
  set settings 0
  set problems {}
  foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
      if {![regexp {^\s*set_routing_layers\s} $line]} {
        continue
      }
      incr settings
      foreach {option range} [lrange $line 1 end] {
        if {![regexp {^M(\d)-M(\d)$} $range -> low high]} {
          lappend problems "[file tail $script]: cannot read '$line'"
        } elseif {$high > $top_layer || $low < 1} {
          lappend problems "[file tail $script]: $option $range goes above M$top_layer"
        }
      }
    }
    close $file
  }
  result routing_layers [expr {$settings > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$settings settings, all within M1 to M$top_layer"}]
}

set checked [expr {$only eq "" ? "all" : "all of $only"}]
puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: $checked passed"}]
exit [expr {$failures ? 1 : 0}]
