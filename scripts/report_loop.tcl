# Decision loop and port paths on the sign-off's parasitics

set views $::env(VIEWS)
set spef $::env(SPEF)
set out_file $::env(OUT_FILE)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $views/piedmont.v
link_design piedmont

# Read the parasitics ahead of the constraints, as the sign-off does, so that the port
# budgets take the same reference register
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/piedmont_func.sdc
puts "loop: timed $views/piedmont.v with $spef at SS"

proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $args"
  }
  set path_end [lindex $paths 0]
  return [list [expr {[$path_end slack] * 1e12}] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# Write one row a group of endpoints
set report [open $out_file w]
puts $report "Setup at SS, functional mode, on $spef"
puts $report ""
puts $report [format "%-34s %8s  %s" path "slack" "start / end"]
foreach {label pattern} {
  "decision loop into slot_term" u_level.slot_term*/D
  "decision loop into slot_sum_1" u_level.slot_sum_1*/D
  "decision loop into level_now" u_level.level_now*/D
  "decision loop into error_1" u_level.error_1*/D
  "decision loop into partial" u_level.partial*/D
} {
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] == 0} {
    error "no pin matches $pattern"
  }
  lassign [worst -to $pins] slack start end
  puts $report [format "%-34s %8.1f  %s" $label $slack $start]
  puts $report [format "%-34s %8s  %s" "" "" $end]
}
foreach {label ports direction} {
  "I/Q inputs" {iq_i* iq_q* iq_valid iq_tx_on} from
  "edge frame outputs" {dtc_*} to
} {
  lassign [worst -$direction [get_ports $ports]] slack start end
  puts $report [format "%-34s %8.1f  %s" $label $slack $start]
  puts $report [format "%-34s %8s  %s" "" "" $end]
}
close $report
puts [exec cat $out_file]
