# Slow and fast corners

# Read the LEFs, both corners' Liberty and a saved stage. Setup is judged at SS and
# hold at FF; the SRAM views are typical only, so the same view serves both corners.
proc load_corners {stage} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::liberty_files {
    read_liberty -corner slow $lib
    if {[string match *_SS_* [file tail $lib]]} {
      read_liberty -corner fast [string map {_SS_ _FF_} $lib]
    } else {
      read_liberty -corner fast $lib
    }
  }
  read_db $::build_dir/$stage.odb
  read_constraints
  puts "loaded $stage at both corners: [llength [[ord::get_db_block] getInsts]] instances"
}

# Worst slack, total negative slack and failing endpoints of setup at SS and hold at FF
proc report_stage_timing {stage} {
  set report [open $::report_dir/${stage}_timing.txt w]
  puts $report [format "%-6s %-6s %10s %12s %9s" check corner "WNS (ps)" "TNS (ps)" failing]
  foreach {check kind corner} {setup max slow hold min fast} {
    set worst {}
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
      set slack [$path_end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq {}} {
      error "$stage: no $check paths at $corner"
    }
    puts $report [format "%-6s %-6s %10.1f %12.1f %9d" $check $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }
  close $report
  puts "timing after $stage:\n[exec cat $::report_dir/${stage}_timing.txt]"
}
