# Worst paths and clock gate enables

source flow/common.tcl
source flow/clock_procs.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : $report_dir}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set sdc(func) [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/piedmont_func.sdc"}]
set sdc(shift) [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/piedmont_shift.sdc"}]
set spef_file $build_dir/$stage.spef

# A placed stage has no tree and no extraction, so it is timed on the placement estimate
# with the clock plan's latencies
set placed [expr {$stage in {global_place scan_stitch detail_place}}]
set path_count 10
set corner_name {slow SS fast FF}
set mode_name {func "functional mode" shift "shift mode"}
file mkdir $out_dir/paths

# Start one session for each mode and corner, then write the report from their records
if {![info exists ::env(MODE)]} {
  set report_file $out_dir/paths.txt
  file delete -force $report_file
  foreach file [list $build_dir/$stage.odb {*}[expr {$placed ? {} : $spef_file}] {*}[lmap mode $modes {set sdc($mode)}]] {
    if {![file exists $file]} {
      puts "paths: FAIL $file is missing"
      exit 1
    }
  }
  if {$placed && "shift" in $modes} {
    puts "paths: FAIL shift mode needs the clock tree, which $stage does not have"
    exit 1
  }

  foreach mode $modes {
    foreach corner {slow fast} {
      puts "timing $mode at $corner"
      set part $out_dir/paths/$mode.$corner.txt
      file delete -force $part
      if {[catch {
        exec env MODE=$mode CORNER=$corner STAGE=$stage OUT_DIR=$out_dir MODES=$modes \
          FUNC_SDC=$sdc(func) SHIFT_SDC=$sdc(shift) \
          [info nameofexecutable] -exit [info script] > $out_dir/paths/$mode.$corner.log 2>@1
      }]} {
        puts "session $mode $corner failed: [exec tail -n 5 $out_dir/paths/$mode.$corner.log]"
      }
    }
  }

  # Read the records; a session without its closing line failed
  set failures {}
  set records {}
  set exception_counts {}
  set annotation {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set part $out_dir/paths/$mode.$corner.txt
      if {![file exists $part]} {
        lappend failures "$mode $corner: no result, see $out_dir/paths/$mode.$corner.log"
        continue
      }
      set file [open $part]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      if {[lindex $lines end] ne "end"} {
        lappend failures "$mode $corner: result cut short, see $out_dir/paths/$mode.$corner.log"
      }
      foreach line [lrange $lines 0 end-1] {
        switch -- [lindex $line 0] {
          path - enable - between {
            lappend records [list $mode $corner {*}$line]
          }
          fail {
            lappend failures "$mode $corner: [lindex $line 1]"
          }
          parasitics {
            lappend annotation "$mode $corner: [lindex $line 1]"
          }
          exceptions {
            dict set exception_counts $mode [lindex $line 1]
          }
          default {
            lappend failures "$mode $corner: unreadable line '$line'"
          }
        }
      }
    }
  }

  # Write the header
  set report [open $report_file w]
  puts $report "Worst paths and clock gate enables of piedmont, stage $stage"
  puts $report ""
  if {$placed} {
    puts $report "Loaded: $build_dir/$stage.odb with parasitics estimated from the placement,"
  } else {
    puts $report "Loaded: $build_dir/$stage.odb with the flow's extraction $spef_file,"
  }
  puts $report "constraints [join [lmap mode $modes {format "%s (%s)" $sdc($mode) $mode}] " and "]."
  puts $report "Each mode and corner is timed in its own session with one corner's Liberty loaded: SS for setup,"
  puts $report "FF for hold, both for the gate enables. The SRAMs have typical views only, which serve both corners."
  if {$placed} {
    puts $report "Clocks are ideal at the clock plan's budgets: each gate's clock pin at its tap budget and every"
    puts $report "other clk_dp clock pin at the leaf budget, as in the placed stage report."
  } else {
    puts $report "Clocks are propagated through the built tree."
  }
  puts $report "The constraints' derates (5% early and late on cells and nets, 10% on the SRAMs) and"
  puts $report "uncertainties (clk_dp 25 ps setup, 8 ps hold) apply, as in the flow's own timing."
  if {"shift" in $modes} {
    puts $report "Shift mode is timed as the flow times it: scan_mode is left free and the functional input of"
    puts $report "each root clock mux is disabled, so scan_clk reaches every register through the clock gates."
    puts $report "scan_mode itself, which the mode holds at 1, launches no path into an enable."
  }
  puts $report ""
  if {$placed} {
    puts $report "These are placement estimates. Sign-off times only the routed layout."
  } else {
    puts $report "Sign-off applies the same constraints and 5% derates, one corner per session, but extracts the"
    puts $report "layout again with its own extraction, so its slack differs from these figures path by path."
    puts $report "Where the two differ, sign-off's figure counts."
  }
  puts $report ""
  puts $report "Clock is the launching clock's arrival less the capturing clock's, net of the common path's"
  puts $report "pessimism. It comes off setup slack and adds to hold slack."
  puts $report "Data is the delay from the launching clock pin (or input port) to the endpoint, and wire is the"
  puts $report "part of it spent in nets, from each driver to its loads. Note that a wire's capacitance shows in"
  puts $report "its driver's cell delay, not in the wire column. Buffers is the delay of the buffers and inverters"
  puts $report "that the layout stages put in (repair, hold and port buffers). Distance is the Manhattan distance"
  puts $report "from the launching to the capturing cell. Times in ps, distances in um."
  foreach line $annotation {
    puts $report "Parasitics, $line."
  }

  # Write the worst paths, setup at SS and hold at FF
  foreach mode $modes {
    foreach {check corner} {setup slow hold fast} {
      set rows [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $records $mode] path]
      set rows [lsearch -all -inline -exact -index 3 $rows $check]
      set rows [lsearch -all -inline -exact -index 1 $rows $corner]
      puts $report ""
      puts $report "[string totitle $check] at [dict get $corner_name $corner], [dict get $mode_name $mode]: worst endpoints"
      puts $report ""
      if {[llength $rows] == 0} {
        puts $report "  none found"
        lappend failures "$mode $corner: no $check paths"
        continue
      }
      puts $report [format "  %3s %7s %7s %7s %7s %6s %7s %8s  %s" "" slack clock data wire share buffers distance "start / end"]
      foreach row [lsort -integer -index 4 $rows] {
        lassign $row - - - - rank slack clock data wire buffers distance start end kind
        puts $report [format "  %3d %7.1f %7s %7.1f %7.1f %5.1f%% %7.1f %8.1f  %s%s" $rank $slack $clock $data $wire \
          [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}] $buffers $distance $start \
          [expr {$kind eq "clock" ? "" : "  ($kind)"}]]
        puts $report [format "  %3s %7s %7s %7s %7s %6s %7s %8s  %s" "" "" "" "" "" "" "" "" $end]
      }
    }
  }

  # Write the worst paths between units
  if {"func" in $modes} {
    set rows [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $records func] between]
    puts $report ""
    puts $report "Setup at SS, functional mode: worst path between two units"
    puts $report ""
    if {[llength $rows] == 0} {
      puts $report "  none within 200 ps of the worst setup slack"
    } else {
      puts $report [format "  %-36s %7s %7s %7s %7s %6s %7s %8s  %s" units slack clock data wire share buffers distance "start / end"]
      foreach row [lsort -integer -index 4 $rows] {
        lassign $row - - - - rank slack clock data wire buffers distance start end units
        puts $report [format "  %-36s %7.1f %7s %7.1f %7.1f %5.1f%% %7.1f %8.1f  %s" [join $units " to "] $slack $clock $data $wire \
          [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}] $buffers $distance $start]
        puts $report [format "  %-36s %7s %7s %7s %7s %6s %7s %8s  %s" "" "" "" "" "" "" "" "" $end]
      }
    }
  }

  # Write the gate enables
  foreach mode $modes {
    set rows [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $records $mode] enable]
    puts $report ""
    puts $report "Clock gate enables, [dict get $mode_name $mode]: worst slack at each corner"
    puts $report ""
    if {[llength $rows] == 0} {
      puts $report "  none found"
      lappend failures "$mode: no clock gate enables"
      continue
    }
    puts $report [format "  %-34s %-8s %9s %9s %9s %9s  %s" gate clock "setup SS" "hold SS" "setup FF" "hold FF" "launched by"]
    set gates [lsort -unique [lmap row $rows {lindex $row 3}]]
    set covered 0
    foreach gate $gates {
      set values {}
      set clocks {}
      set starts {}
      foreach {corner check} {slow setup slow hold fast setup fast hold} {
        set found [lsearch -all -inline -exact -index 5 [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 3 $rows $gate] $corner] $check]
        if {[llength $found] != 1} {
          lappend values "-"
          lappend failures "$mode $corner: enable of $gate has no $check result"
          continue
        }
        lassign [lindex $found 0] - - - - clock - slack start exception
        lappend values [format "%.1f" $slack]
        lappend clocks $clock
        lappend starts $start
        if {$exception ne "none"} {
          incr covered
          lappend failures "$mode $corner: enable of $gate, $check: $exception"
        } elseif {$slack < 0} {
          lappend failures [format "%s %s: enable of %s misses %s by %.1f ps" $mode $corner $gate $check [expr {-$slack}]]
        }
      }
      puts $report [format "  %-34s %-8s %9s %9s %9s %9s  %s" $gate [join [lsort -unique $clocks] ,] {*}$values \
        [join [lsort -unique $starts] ", "]]
    }
    puts $report ""
    if {[dict exists $exception_counts $mode]} {
      puts $report "  Exceptions in the constraints as read: [dict get $exception_counts $mode]."
    }
    if {$covered == 0} {
      puts $report "  No exception covers a gate enable in this mode: every path from each launching register into"
      puts $report "  each enable is timed against its own clock, at the next edge for setup and the same edge for hold."
    } else {
      puts $report "  Exceptions cover $covered enable checks in this mode; see the failures below."
    }
  }

  # Write the verdict
  puts $report ""
  foreach failure $failures {
    puts $report "paths: FAIL $failure"
  }
  if {[llength $failures]} {
    puts $report "paths: FAIL [llength $failures] problems"
  } else {
    puts $report "paths: PASS every section produced, every gate enable timed with no exception and met"
  }
  close $report
  puts [exec cat $report_file]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Load one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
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
set block [ord::get_db_block]
set ::clock_tree_built [expr {!$placed}]
read_sdc $sdc($mode)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Keep the ports that the mode's constraints hold. Shift mode frees them only to pass the
# clock through the gates, so they launch nothing into an enable there.
set held_ports {}
set file [open $sdc($mode)]
foreach {- port} [regexp -all -inline -line {^set_case_analysis [01] \[get_ports (\S+)\]} [read $file]] {
  lappend held_ports $port
}
close $file
if {$mode eq "shift"} {
  free_shift_clock
}

# Set the plan's latencies on a placed stage
if {$placed} {
  read_clock_plan flow/clock_plan.txt
  set leaf_latency [lsort -unique [lmap tap $plan_taps {lindex $tap 3}]]
  if {[llength $leaf_latency] != 1} {
    error "the clock plan gives more than one leaf budget"
  }
  set_clock_latency $leaf_latency [get_clocks clk_dp]
  set_clock_latency -clock clk_dp $leaf_latency [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
          set_clock_latency -clock clk_dp $leaf_latency [sta::find_pin [iterm_name $iterm]]
        }
      }
    }
  }
  foreach tap $plan_taps {
    set iterm [tap_iterm [lindex $tap 1]]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      set_clock_latency -clock clk_dp [lindex $tap 2] [sta::find_pin [iterm_name $iterm]]
    }
  }
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}
set part [open $out_dir/paths/$mode.$corner.txt w]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Check the annotation; a driver without parasitics passes only on a net with no load
if {!$placed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set found {}
  set listed {none 0 partial 0}
  set loaded 0
  set section {}
  foreach line $annotation {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
      dict set found $section $count
      continue
    }
    if {$line eq ""} {
      continue
    }
    set pin [sta::find_pin [string map {\\ ""} $line]]
    if {$section eq {} || $pin eq "NULL" || $pin eq ""} {
      puts $part [list fail "unreadable line of the annotation report: '$line'"]
      continue
    }
    dict incr listed $section
    if {$section eq "partial"} {
      puts $part [list fail "driver $line has only part of its parasitics"]
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr loaded
      puts $part [list fail "net [$net getName] has a load but no parasitics"]
    }
  }
  foreach section {none partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [dict get $listed $section]} {
      puts $part [list fail "the parasitic annotation report could not be read"]
    }
  }
  set unannotated [dict get $listed none]
  puts $part [list parasitics "$unannotated drivers without parasitics, $loaded of them with a load"]
}

# Pin location and kind
proc location {pin} {
  if {[is_port $pin]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_port {pin} {
  return [get_property $pin is_port]
}

# Buffers and inverters that the layout stages put in have no unit path in their names
proc added_buffer {pin} {
  if {[is_port $pin]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_property $cell liberty_cell] name]
  return [expr {[string first . [get_full_name $cell]] < 0 && [regexp {^(BUF|INV|HB)} $master]}]
}

proc drives {pin} {
  set port [is_port $pin]
  set direction [get_property $pin direction]
  return [expr {($port && $direction eq "input") || (!$port && $direction eq "output")}]
}

# Data, wire and buffer delay and distance of a path. The points begin at the launching
# register's output, so the data delay counts from its clock pin. On an ideal clock the
# pin's arrival mixes in every pin latency, so the path's source latency stands for it.
proc path_figures {path_end kind} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start_pin [get_property $first pin]
  set start_time [get_property $first arrival]
  set clock -
  if {![is_port $start_pin]} {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      error "no single clock pin on the cell of [get_full_name $start_pin]"
    }
    set start_pin [lindex $clock_pins 0]
    if {$::placed} {
      set start_time [ps [$path_end source_clk_latency]]
    } else {
      set start_time [get_property $start_pin arrival_${kind}_rise]
    }
    set capture [expr {[ps [$path_end target_clk_arrival]] - [ps [$path_end target_clk_time]]}]
    set clock [format "%.1f" [expr {$start_time - $capture - [ps [$path_end crpr]] + 0.0}]]
  }
  set wire 0.0
  set buffers 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne {}} {
      lassign $previous previous_pin previous_arrival
      if {[drives $previous_pin] && ![drives $pin]} {
        set wire [expr {$wire + $arrival - $previous_arrival}]
      } elseif {[added_buffer $pin]} {
        set buffers [expr {$buffers + $arrival - $previous_arrival}]
      }
    }
    set previous [list $pin $arrival]
  }
  set end_pin [get_property $path_end endpoint]
  set data [expr {[get_property $path_end arrival] - $start_time}]
  lassign [location $start_pin] x0 y0
  lassign [location $end_pin] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [list $clock $data $wire $buffers $distance [get_full_name $start_pin] [get_full_name $end_pin]]
}

# Find the worst endpoints
set check [dict get {slow setup fast hold} $corner]
set kind [dict get {slow max fast min} $corner]
set rank 0
foreach path_end [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] {
  if {[$path_end check_role] ni [list $check "output $check"] || $rank == $path_count} {
    continue
  }
  incr rank
  if {$rank == 1} {
    set worst_slack [get_property $path_end slack]
  }
  set path_kind [expr {[$path_end is_path_delay] ? "max delay" : ([$path_end is_output_delay] ? "output" : "clock")}]
  puts $part [list path $check $rank [get_property $path_end slack] {*}[path_figures $path_end $kind] $path_kind]
}
if {$rank == 0} {
  puts $part [list fail "no $check paths"]
}

# Find the worst setup path between each two units, among the ten worst paths into each
# endpoint within 200 ps of the worst; a floorplan that parts two units shows here
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(g_lane\[\d+\]\.u_\w+)\.} $name -> unit] || [regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return [expr {[is_port $pin] ? "ports" : "other"}]
}

if {$mode eq "func" && $corner eq "slow" && $rank > 0} {
  set window [expr {$worst_slack + 200.0}]
  set pairs [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
      -unique_paths_to_endpoint -slack_max $window] {
    if {[$path_end check_role] ni {setup "output setup"} || [$path_end is_path_delay]} {
      continue
    }
    set from [unit [get_property $path_end startpoint]]
    set to [unit [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {$from ne $to && (![dict exists $pairs "$from $to"] || $slack < [lindex [dict get $pairs "$from $to"] 0])} {
      dict set pairs "$from $to" [list $slack $path_end]
    }
  }
  set rank 0
  foreach {key value} [lsort -stride 2 -index {1 0} -real [dict get $pairs]] {
    if {[incr rank] > $path_count} {
      break
    }
    lassign $value slack path_end
    puts $part [list between setup $rank $slack {*}[path_figures $path_end max] "$key"]
  }
}

# Count the exceptions as read. A -through exception can cover some paths between two
# registers and not others, which the enable test below cannot see, so it is refused.
set written $out_dir/paths/$mode.$corner.sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file
set counts {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
  lappend counts "[regexp -all -line "^$command\\M" $text] $command"
}
puts $part [list exceptions [join $counts ", "]]
if {[regexp -- {-(rise_|fall_)?through\M} $text]} {
  puts $part [list fail "the constraints hold a -through exception, which this report cannot judge"]
}

# Time every path into an enable from each launching pin. A path is plain when it is timed
# against its own clock at the next edge for setup and the same edge for hold, so a false
# path, a max or min delay or a multicycle path shows as an exception.
proc enable_check {enable check} {
  set kind [dict get {setup max hold min} $check]
  set worst {}
  set exceptions {}
  set starts [get_fanin -to $enable -startpoints_only]
  if {[llength $starts] == 0} {
    return [list {} {} {} "no launching register"]
  }
  foreach start $starts {
    if {[sta::pin_sim_logic_value $start] in {0 1} || [get_full_name $start] in $::held_ports} {
      continue
    }
    set path_end [find_timing_paths -from $start -to $enable -path_delay $kind -unconstrained -group_path_count 1 -endpoint_path_count 1]
    set name [get_full_name $start]
    if {[llength $path_end] != 1 || [$path_end is_unconstrained]} {
      lappend exceptions "no timed path from $name (false path or unconstrained)"
      continue
    }
    if {[$path_end is_path_delay]} {
      lappend exceptions "path from $name under a max or min delay"
    }
    set source [$path_end source_clk]
    set target [$path_end target_clk]
    set edge [ps [$path_end target_clk_time]]
    if {$source ne "NULL" && $target ne "NULL" && [get_name $source] eq [get_name $target]} {
      set aim [expr {$check eq "setup" ? [get_property $target period] : 0.0}]
      if {abs($edge - $aim) > 0.05} {
        lappend exceptions [format "path from %s checked at %.1f ps, not %.1f (multicycle)" $name $edge $aim]
      }
    }
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name $target] [get_full_name [get_property $path_end startpoint]]]
    }
  }
  if {$worst eq {} && [llength $exceptions] == 0} {
    lappend exceptions "every launching pin held constant"
  }
  return [list {*}[expr {$worst eq {} ? {{} {} {}} : $worst}] [expr {[llength $exceptions] ? [join $exceptions "; "] : "none"}]]
}

# Check every clock gate's enable
set gates 0
foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set master [[$block findInst $inst] getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  incr gates
  set enable [sta::find_pin $inst/ENA]
  set gate [string map {\\ ""} $inst]
  if {$enable eq "NULL" || $enable eq ""} {
    puts $part [list fail "$gate has no enable pin"]
    continue
  }
  if {[sta::pin_sim_logic_value $enable] in {0 1}} {
    puts $part [list fail "enable of $gate is held constant"]
    continue
  }
  foreach check {setup hold} {
    lassign [enable_check $enable $check] slack clock start exception
    if {$slack eq {}} {
      puts $part [list fail "enable of $gate, $check: $exception"]
      continue
    }
    puts $part [list enable $gate $clock $check $slack $start $exception]
  }
}
if {$gates == 0} {
  puts $part [list fail "no clock gate cells found"]
}
puts $part end
close $part
