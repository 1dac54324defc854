# Clock tree check

source flow/common.tcl
source flow/clock_procs.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set plan_file [expr {[info exists ::env(PLAN)] ? $::env(PLAN) : "flow/clock_plan.txt"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : $report_dir}]
set modes {func shift}
set corners {slow fast}
set sdc(func) constraints/piedmont_func.sdc
set sdc(shift) constraints/piedmont_shift.sdc
file mkdir $out_dir/clocks

# One session for each mode and corner, as sign-off times them; this one runs them all
if {![info exists ::env(MODE)]} {
  read_clock_plan $plan_file
  foreach lef $lef_files {
    read_lef $lef
  }
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]

  # Extract a routed design once for every session, and estimate one that is not routed
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef {}
  if {$routed} {
    foreach lib $liberty_files {
      read_liberty $lib
    }
    set spef $out_dir/clocks/$stage.spef
    puts "extracting $stage"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }

  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      puts "timing $mode at $corner"
      file delete -force $out_dir/clocks/$mode.$corner.txt
      set status [catch {
        exec env MODE=$mode CORNER=$corner SPEF=$spef PLAN=$plan_file OUT_DIR=$out_dir STAGE=$stage \
          [info nameofexecutable] -exit [info script] > $out_dir/clocks/$mode.$corner.log 2>@1
      } result]
      if {$status} {
        puts "session $mode $corner failed: [exec tail -n 5 $out_dir/clocks/$mode.$corner.log]"
      }
      lappend sessions $mode $corner
    }
  }

  # Join the sessions' tables; a session without its table is a failure
  set report [open $out_dir/clocks.txt w]
  puts $report "Clock latencies of clk_dp in $stage, in ps, late arrival with the timing derates;\
    parasitics [expr {$routed ? "extracted" : "estimated from placement"}]; plan $plan_file"
  set misses 0
  foreach {mode corner} $sessions {
    set part $out_dir/clocks/$mode.$corner.txt
    if {![file exists $part]} {
      puts $report "\n$mode $corner: FAIL no result, see $out_dir/clocks/$mode.$corner.log"
      incr misses
      continue
    }
    set file [open $part]
    set text [read $file]
    close $file
    puts -nonewline $report "\n$text"
    incr misses [regexp -all -line {^FAIL } $text]
    if {![regexp -line {^end of table$} $text]} {
      puts $report "FAIL $mode $corner table cut short"
      incr misses
    }
  }
  puts $report "\n[expr {$misses ? "clock check: $misses misses" : "clock check: every limit met"}]"
  close $report
  puts [exec cat $out_dir/clocks.txt]
  exit [expr {$misses ? 1 : 0}]
}

# A session: one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
read_clock_plan $plan_file
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  if {$corner eq "fast" && [string match *_SS_* [file tail $lib]]} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc($mode)
source $platform_dir/setRC.tcl

# Time shift mode with every register clocked
if {$mode eq "shift"} {
  free_shift_clock
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  clock_estimate
}

set part [open $out_dir/clocks/$mode.$corner.txt w]
proc result {verdict text} {
  puts $::part "[dict get {1 PASS 0 FAIL note NOTE} $verdict] $::mode $::corner $text"
}

proc arrival {iterm} {
  set value [late_arrival $iterm]
  if {![string is double -strict $value] || $value < -1e6 || $value > 1e6} {
    error "no clock arrival at [iterm_name $iterm]"
  }
  return $value
}

# Leaves of a region, through the LUT bank gates to the bank clock pins
proc region_leaves {net} {
  set leaves {}
  foreach leaf [clock_leaves $net] {
    set inst [$leaf getInst]
    if {![[$inst getMaster] isBlock] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend leaves {*}[region_leaves [output_net $inst]]
    } else {
      lappend leaves $leaf
    }
  }
  return $leaves
}

# Taps and the leaves of each region; budgets hold at SS in the functional mode
set budgeted [expr {$mode eq "func" && $corner eq "slow"}]
set tap_limit [dict get $plan_limit tap]
set tap_target [dict get $plan_limit tap_target]
set leaf_limit [dict get $plan_limit leaf]
puts $part [format "%-6s %-6s %-10s %7s %7s %7s %7s %7s %7s %7s %7s %7s" mode corner tap budget \
  latency error leaves "leaf aim" mean min max spread]
set all_leaves {}
set notes {}
foreach tap $plan_taps {
  lassign $tap name instance tap_budget leaf_budget
  set tap_pin [tap_iterm $instance]
  if {$tap_pin eq "NULL"} {
    result 0 "tap $name: nothing found at $instance"
    continue
  }
  set tap_latency [arrival $tap_pin]
  set values {}
  foreach leaf [region_leaves [tap_net $instance]] {
    lappend values [arrival $leaf]
    lappend all_leaves [list [arrival $leaf] $name [iterm_name $leaf]]
  }
  if {[llength $values] == 0} {
    result 0 "tap $name: no leaves"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $part [format "%-6s %-6s %-10s %7.1f %7.1f %7.1f %7d %7.1f %7.1f %7.1f %7.1f %7.1f" $mode $corner $name \
    $tap_budget $tap_latency [expr {$tap_latency - $tap_budget}] [llength $values] $leaf_budget $mean $low $high \
    [expr {$high - $low}]]
  if {$budgeted} {
    set error [expr {abs($tap_latency - $tap_budget)}]
    lappend notes [list [expr {$error <= $tap_limit}] [format "tap %s %.1f ps from its budget, limit %.0f" $name $error $tap_limit]]
    if {$error > $tap_target} {
      lappend notes [list note [format "tap %s outside the design target of %.0f ps" $name $tap_target]]
    }
    set worst [expr {max(abs($high - $leaf_budget), abs($low - $leaf_budget))}]
    lappend notes [list [expr {$worst <= $leaf_limit}] [format "leaves %s up to %.1f ps from %.0f, limit %.0f" $name $worst $leaf_budget $leaf_limit]]
  }
}

# Insertion and skew over every region, SRAM clock pins included
set sorted [lsort -real -index 0 $all_leaves]
lassign [lindex $sorted 0] first first_region first_pin
lassign [lindex $sorted end] last last_region last_pin
set insertion_limit [dict get $plan_limit insertion]
set skew_limit [dict get $plan_limit skew]
lappend notes [list [expr {$last <= $insertion_limit}] [format "insertion %.1f ps at %s, limit %.0f" $last $last_pin $insertion_limit]]
lappend notes [list [expr {$last - $first <= $skew_limit}] [format "skew %.1f ps (%s %.1f to %s %.1f), limit %.0f" \
  [expr {$last - $first}] $first_region $first $last_region $last $skew_limit]]

# Latest SRAM clock pin, for the record
set sram_leaves {}
foreach entry $all_leaves {
  set inst [[ord::get_db_block] findInst [lindex [split [lindex $entry 2] /] 0]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend sram_leaves $entry
  }
}
if {[llength $sram_leaves]} {
  lassign [lindex [lsort -real -index 0 $sram_leaves] end] latest - latest_pin
  lappend notes [list note [format "SRAM clock pins (%d) up to %.1f ps at %s" [llength $sram_leaves] $latest $latest_pin]]
}

# Registers on the I/Q and frame ports against their own mean, in the functional mode
if {$mode eq "func"} {
  set port_clock_pins {}
  foreach pin [get_fanout -from [get_ports {iq_*}] -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      lappend port_clock_pins [get_full_name $clock_pin]
    }
  }
  foreach pin [get_fanin -to [get_ports {dtc_*}] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend port_clock_pins [get_full_name $pin]
    }
  }
  set port_clock_pins [lsort -unique $port_clock_pins]
  set values {}
  foreach name $port_clock_pins {
    set value [get_property [sta::find_pin $name] arrival_max_rise]
    if {![string is double -strict $value]} {
      error "no clock arrival at $name"
    }
    lappend values $value
  }
  if {[llength $values] < 2} {
    result 0 "port registers: [llength $values] found"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
    set port_limit [dict get $plan_limit port_registers]
    lappend notes [list [expr {$spread <= $port_limit}] [format "port registers (%d) within %.1f ps of their mean %.1f, limit %.0f" \
      [llength $values] $spread $mean $port_limit]]
  }
}

foreach note $notes {
  result {*}$note
}
puts $part "end of table"
close $part
