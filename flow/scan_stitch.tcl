# Scan chain stitching

source flow/common.tcl
load_stage global_place
set block [ord::get_db_block]

set chain_count 16
set chain_limit 600
set functional_clocks {clk_dp clk_obs hclk}

# Trace a clock net back through gates and muxes to the clock ports that reach it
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
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL"} {
        lappend roots {*}[clock_roots $input_net]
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
  if {[llength $roots] != 1} {
    error "[plain_name $flop] has clock roots {$roots}, not one functional clock"
  }
  return [lindex $roots 0]
}

# Collect the flops whose outputs reach a data net through logic alone
proc source_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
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

# Sort the scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [domain_of $inst]
    lappend members($domain($inst)) $inst
  }
}

# Mark the first stage of each synchronizer: a flop fed by a flop of another domain, or by
# one with no scan twin
set first_stages 0
foreach flop $flops {
  set crossing($flop) 0
  foreach source [source_flops [[$flop findITerm D] getNet] 6] {
    if {![info exists domain($source)] || $domain($source) ne $domain($flop)} {
      set crossing($flop) 1
    }
  }
  incr first_stages $crossing($flop)
}
puts "[llength $flops] scan flops, $first_stages synchronizer first stages"

# Give each domain chains in proportion to its flops
set used 0
foreach clock $functional_clocks {
  if {![info exists members($clock)]} {
    set chains($clock) 0
    continue
  }
  set chains($clock) [expr {int(ceil([llength $members($clock)] / double($chain_limit)))}]
  incr used $chains($clock)
  puts "$clock: [llength $members($clock)] flops"
}
if {$used > $chain_count} {
  error "$used chains are needed to keep every chain within $chain_limit flops"
}
while {$used < $chain_count} {
  set longest {}
  foreach clock $functional_clocks {
    if {$chains($clock) == 0} {
      continue
    }
    set length [expr {[llength $members($clock)] / double($chains($clock))}]
    if {$longest eq {} || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  incr chains($longest)
  incr used
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut each domain into vertical strips of equal count, and run each chain as a snake from
# north to south
set band [um 5.4]
set all_chains {}
foreach clock $functional_clocks {
  if {$chains($clock) == 0} {
    continue
  }
  set by_x [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $members($clock)]
  set total [llength $by_x]
  for {set strip 0} {$strip < $chains($clock)} {incr strip} {
    set first [expr {$strip * $total / $chains($clock)}]
    set last [expr {($strip + 1) * $total / $chains($clock) - 1}]
    set keyed {}
    foreach flop [lrange $by_x $first $last] {
      lassign [centre $flop] x y
      set row [expr {-($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # Never end a chain on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    for {set k $end} {$k > 0 && $crossing([lindex $order $k])} {incr k -1} {}
    if {$k != $end} {
      set order [lreplace [linsert $order end [lindex $order $k]] $k $k]
    }
    lappend all_chains [list $clock $order]
  }
}

# Match chains to the scan ports from west to east
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  set pin [$block findBTerm "scan_in\[$i\]"]
  lappend ports [list $i [[$pin getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]
set all_chains [lsort -command {apply {{a b} {
  expr {[lindex [centre [lindex [lindex $a 1] 0]] 0] - [lindex [centre [lindex [lindex $b 1] 0]] 0]}
}}} $all_chains]

# Remove what drove a scan output before it was stitched
proc remove_dead_driver {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

# Connect each chain: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set report [open $report_dir/scan_chains.txt w]
foreach chain $all_chains port $ports {
  lassign $chain clock order
  set index [lindex $port 0]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  # Rename the tie net that the port leaves behind
  # Synthesis shares one tie cell between scan_out and other constant pins,
  # and a net that keeps the port's name reads as a second driver of it.
  if {$old_net ne "NULL"} {
    if {[$old_net getName] eq "scan_out\[$index\]"} {
      $old_net rename "scan_out_tie_$index"
    }
    remove_dead_driver $old_net
  }
  set length [llength $order]
  set inverting [expr {$length % 2}]
  puts [format "chain %2d %-7s %4d flops, scan_out %s" $index $clock $length [expr {$inverting ? "inverted" : "true"}]]
  puts $report "chain $index $clock $length [expr {$inverting ? "inverted" : "true"}]"
  foreach flop $order {
    puts $report "  [plain_name $flop]"
  }
}
close $report

save_stage scan_stitch
