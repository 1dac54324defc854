# Timing of the final layout with the inputs of a gate that carry one signal timed one by one,
# as OpenSTA times them; the hand-off read-back compares OpenSTA's timing of the views with this.
# The layout tool times such inputs as switching together (set_joint_inputs 1, its default),
# which every stage and the final reports keep. MODE is func or shift.

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/report_procs.tcl
set mode $::env(MODE)
if {$mode eq "shift"} {
  set sdc_file constraints/piedmont_shift.sdc
} elseif {$mode ne "func"} {
  error "separate inputs: no mode $mode"
}
set ::clock_tree_built 1
load_corners final
read_spef $build_dir/final.spef
if {$mode eq "func"} {
  # As the extraction stage does: the constraints again on the extracted parasitics
  read_sdc $sdc_file
} else {
  free_shift_clock
}
set_joint_inputs 0
report_stage_timing final_${mode}_separate_inputs
report_register_timing final_${mode}_separate_inputs

# The gates whose timing differs between the two ways: two or more inputs on one net
set joined {}
foreach inst [[ord::get_db_block] getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[llength $nets] > [llength [lsort -unique $nets]]} {
    lappend joined "[$inst getName] ([[$inst getMaster] getName])"
  }
}
set report [open $report_dir/final_${mode}_separate_inputs_timing.txt a]
puts $report "joined_input_gates [llength $joined]"
foreach gate $joined {
  puts $report "  $gate"
}
close $report
puts "separate inputs: [llength $joined] gates have two or more inputs on one net"
