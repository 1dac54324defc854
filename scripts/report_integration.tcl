# Integration report

source flow/common.tcl
source flow/clock_procs.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set layout_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$stage.odb"}]
set spef_file [file rootname $layout_file].spef
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : $report_dir}]
set part_dir $out_dir/integration
file mkdir $part_dir

# Run a session for each section, mode and corner
if {![info exists ::env(SECTION)]} {
  set sessions {
    clocks func slow
    clocks func fast
    clocks shift slow
    clocks shift fast
    scan func slow
  }
  set failed {}
  foreach {section mode corner} $sessions {
    set name $section.$mode.$corner
    set part $part_dir/$name.txt
    set log $part_dir/$name.log
    puts "integration: $section, $mode mode at $corner"
    file delete -force $part
    set status [catch {
      exec env SECTION=$section MODE=$mode CORNER=$corner [info nameofexecutable] -exit [info script] > $log 2>@1
    }]
    set complete 0
    if {[file exists $part]} {
      set file [open $part]
      set complete [regexp {\nend of table\n$} "\n[read $file]"]
      close $file
    }
    if {$status || !$complete} {
      set reasons [regexp -all -inline -line "^$section: FAIL .*\$" [exec cat $log]]
      if {[llength $reasons] == 0} {
        set reasons [list "integration: FAIL $name ended without its table, see $log"]
      }
      puts [join $reasons "\n"]
      lappend failed $section
    }
  }

  # Write a section only when all of its parts are complete
  set heading(clocks) "Clock arrivals of $layout_file in ps, the late rising arrival from the clock pin\
    with the timing derates, parasitics from $spef_file\n\n[format "%-9s %-6s %-6s %7s %7s %15s %7s %7s %7s  %s" \
    clock mode corner leaves latest "port registers" mean min max "latest leaf"]"
  set heading(scan) "Scan chains of $layout_file, traced from each scan_in through the SI pins to a scan_out\n\n[format \
    "%-5s %-12s %-8s %6s %10s %-9s %s" chain scan_out domain flops inversions polarity "first and last flop"]"
  foreach section {clocks scan} {
    set report $out_dir/integration_$section.txt
    file delete -force $report
    if {$section in $failed} {
      puts "integration: FAIL $section not written"
      continue
    }
    set text $heading($section)
    foreach {part_section mode corner} $sessions {
      if {$part_section eq $section} {
        set file [open $part_dir/$section.$mode.$corner.txt]
        append text \n[string trimright [string map {"end of table\n" ""} [read $file]]]
        close $file
      }
    }
    set file [open $report w]
    puts $file $text
    close $file
    puts "integration: wrote $report\n\n$text\n"
  }
  exit [expr {[llength $failed] ? 1 : 0}]
}

# Run one section in one mode at one corner
set section $::env(SECTION)
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {text} {
  puts "$::section: FAIL $text"
  exit 1
}

proc load_layout {} {
  if {![file exists $::layout_file]} {
    fail "no layout at $::layout_file"
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
  if {[file extension $::layout_file] eq ".def"} {
    read_def $::layout_file
  } else {
    read_db $::layout_file
  }
}

proc load_timing {} {
  foreach lib $::liberty_files {
    if {$::corner eq "fast" && [string match *_SS_* [file tail $lib]]} {
      set lib [string map {_SS_ _FF_} $lib]
    }
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/piedmont_$::mode.sdc
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$::mode $::corner no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set rows {}

# Measure the clock arrivals at the leaves and the port registers
if {$section eq "clocks"} {
  if {![file exists $spef_file]} {
    fail "$mode $corner no parasitics at $spef_file"
  }
  load_layout
  load_timing
  if {$mode eq "shift"} {
    free_shift_clock
  }
  read_spef $spef_file

  # Name the input and output ports of each clock's interface
  set interfaces(func) {
    clk_dp  {iq_*}      {dtc_*}
    clk_obs {obs_*}     {}
    hclk    {ahb_*}     {ahb_*}
  }
  set interfaces(shift) {
    scan_clk {scan_in*} {scan_out*}
  }
  set memories [get_cells -hierarchical -filter "is_memory == 1" *]
  if {[llength $memories] == 0} {
    fail "$mode $corner no SRAMs found"
  }

  foreach {clock inputs outputs} $interfaces($mode) {
    puts "timing $clock"
    if {[llength [get_clocks -quiet $clock]] == 0} {
      fail "$mode $corner no clock $clock"
    }

    # Find the latest leaf, SRAM clock pins included
    set leaves [all_registers -clock $clock -clock_pins]
    foreach pin [get_pins -of_objects $memories] {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_full_name $pin_clock] eq $clock} {
          lappend leaves $pin
        }
      }
    }
    if {[llength $leaves] == 0} {
      fail "$mode $corner $clock reaches no leaves"
    }
    set latest {}
    foreach pin $leaves {
      set value [arrival $pin]
      if {$latest eq {} || $value > $latest} {
        set latest $value
        set latest_pin [get_full_name $pin]
      }
    }

    # Average the arrival at the registers behind the inputs and ahead of the outputs
    set names {}
    if {[llength $inputs]} {
      set ports [get_ports -quiet -filter "direction == input" $inputs]
      if {[llength $ports] == 0} {
        fail "$mode $corner no input port matches $inputs"
      }
      foreach pin [get_fanout -from $ports -endpoints_only] {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
          lappend names [get_full_name $clock_pin]
        }
      }
    }
    if {[llength $outputs]} {
      set ports [get_ports -quiet -filter "direction == output" $outputs]
      if {[llength $ports] == 0} {
        fail "$mode $corner no output port matches $outputs"
      }
      foreach pin [get_fanin -to $ports -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
          lappend names [get_full_name $pin]
        }
      }
    }
    set values {}
    foreach name [lsort -unique $names] {
      lappend values [arrival [sta::find_pin $name]]
    }
    if {[llength $values] == 0} {
      fail "$mode $corner $clock has no port registers on [concat $inputs $outputs]"
    }

    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend rows [format "%-9s %-6s %-6s %7d %7.1f %15d %7.1f %7.1f %7.1f  %s" $clock $mode $corner [llength $leaves] \
      $latest [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $latest_pin]
  }
}

# Trace every scan chain on the layout, then find its clock domain
if {$section eq "scan"} {
  load_layout
  set block [ord::get_db_block]

  # Find the SI pins and scan_out ports that a net reaches through buffers and inverters.
  # Each stop is {port name inversions} or {flop inst inversions}.
  proc next_stops {net} {
    set pending [list [list $net 0]]
    set stops {}
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item current inversions
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend stops [list flop $inst $inversions]
        } elseif {![[$inst getMaster] isBlock] && [is_clock_buffer $inst]} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend pending [list $next [expr {$inversions + [string match *INV* [[$inst getMaster] getName]]}]]
          }
        }
      }
    }
    return $stops
  }

  set starts {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend starts $index $bterm
    }
  }
  if {[llength $starts] == 0} {
    fail "no scan_in ports in $layout_file"
  }

  set chains {}
  set faults {}
  foreach {index bterm} [lsort -integer -stride 2 -index 0 $starts] {
    puts "tracing chain $index"
    set net [$bterm getNet]
    set flops {}
    set inversions 0
    set seen [dict create]
    set fault ""
    while 1 {
      set where [expr {[llength $flops] ? "at flop [llength $flops] ([plain_name [lindex $flops end]])" : "at its scan_in"}]
      if {$net eq "NULL"} {
        set fault "chain $index is unconnected $where"
        break
      }
      set stops [next_stops $net]
      if {[llength $stops] == 0} {
        set fault "chain $index stops $where, reaching no SI pin or scan_out"
        break
      }
      if {[llength $stops] > 1} {
        set fault "chain $index forks into [llength $stops] $where"
        break
      }
      lassign [lindex $stops 0] kind target added
      incr inversions $added
      if {$kind eq "port"} {
        lappend chains [list $index $target $flops $inversions]
        break
      }
      if {[dict exists $seen [$target getName]]} {
        set fault "chain $index returns to [plain_name $target]"
        break
      }
      dict set seen [$target getName] 1
      lappend flops $target

      # Count the flop's own inversion, since the kit's scan flops have QN only
      set outputs {}
      foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      }
      if {[llength $outputs] != 1} {
        set fault "chain $index has [llength $outputs] outputs at [plain_name $target]"
        break
      }
      if {[[$outputs getMTerm] getName] eq "QN"} {
        incr inversions
      }
      set net [$outputs getNet]
    }
    if {$fault ne ""} {
      lappend faults $fault
    }
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "scan: FAIL $fault"
    }
    exit 1
  }

  # Name the functional clocks of each chain's flops
  load_timing
  set domain [dict create]
  foreach clock [get_clocks *] {
    foreach cell [all_registers -clock [get_full_name $clock] -cells] {
      dict set domain [get_full_name $cell] [get_full_name $clock]
    }
  }

  set total 0
  foreach chain $chains {
    lassign $chain index end flops inversions
    set counts [dict create]
    foreach flop $flops {
      set cell [sta::find_instance [$flop getName]]
      set name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
      dict incr counts [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    }
    set domains [expr {[dict size $counts] == 1 ? [dict keys $counts] : [join [lmap {key value} $counts {list $key $value}] ", "]}]
    lappend rows [format "%-5d %-12s %-8s %6d %10d %-9s %s %s" $index $end $domains [llength $flops] $inversions \
      [expr {$inversions % 2 ? "inverted" : "true"}] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
    incr total [llength $flops]
  }
  lappend rows "\n[llength $chains] chains, $total flops"
}

set file [open $part_dir/$section.$mode.$corner.txt w]
puts $file [join $rows "\n"]
puts $file "end of table"
close $file
