# Stage report helpers

# Add the worst slack over register and macro endpoints to a stage's timing report. The
# hand-off read-back compares it with OpenSTA, because at the output ports the two timers
# take the output delay's reference pin differently (make report-reference-pin).
proc report_register_timing {stage} {
  set report [open $::report_dir/${stage}_timing.txt a]
  foreach {check kind corner} {setup max slow hold min fast} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property [$path_end pin] is_port]} {
        continue
      }
      if {$worst eq {} || [$path_end slack] < $worst} {
        set worst [$path_end slack]
      }
    }
    if {$worst eq {}} {
      error "$stage: no $check paths at register endpoints at $corner"
    }
    puts $report [format "%-6s %-6s %10.1f  at register and macro endpoints" ${check}_registers $corner \
      [sta::time_sta_ui $worst]]
  }
  close $report
  puts [exec cat $::report_dir/${stage}_timing.txt]
}
