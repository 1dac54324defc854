# Hand-off views of the final layout

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Write the abstract and the netlist
if {$view eq "abstract"} {
  load_stage final
  write_abstract_lef -bloat_occupied_layers $out_dir/piedmont.lef
  write_verilog $out_dir/piedmont.v
  puts "handoff: wrote piedmont.lef and piedmont.v"
  exit
}

# Resolve a mode's constraints as the final timing report reads them: both corners and the
# tree built, so that every port delay keeps the reference pin that the report timed it
# against. The functional constraints are read again once the parasitics are loaded, as the
# sign-off reads them. The shift constraints keep the reference chosen before, as in release
# 2.0: chosen on the parasitics, the shift model's scan_out arcs lay up to 1.25 ps from the
# netlist, over the read-back's 1 ps.
if {[regexp {^constraints_(func|shift)$} $view -> mode]} {
  if {$mode eq "shift"} {
    set sdc_file constraints/piedmont_shift.sdc
  }
  set ::clock_tree_built 1
  load_corners final
  if {$mode eq "func"} {
    read_spef $build_dir/final.spef
    read_sdc $sdc_file
  }
  if {$mode eq "shift"} {
    free_shift_clock
  }
  set written $out_dir/piedmont_$mode.written.sdc
  write_sdc -digits 6 $written

  # Drop the library from the driving cells, so that the file reads at either corner
  # alone, and give the models a copy without them
  set input [open $written]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  set handoff [open $out_dir/piedmont_$mode.sdc w]
  set model [open $::env(MODEL_SDC_DIR)/piedmont_$mode.sdc w]
  puts $handoff "# piedmont, $mode mode, resolved from the final layout"
  puts $model "# piedmont, $mode mode, resolved from the final layout, without the outside drivers"
  set drivers 0
  foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
      incr drivers
      puts $handoff $line
      continue
    }
    puts $handoff $line
    puts $model $line
  }
  close $handoff
  close $model
  file delete $written
  if {$drivers == 0} {
    error "handoff: the written $mode constraints set no driving cell"
  }
  puts "handoff: wrote piedmont_$mode.sdc ($drivers driven inputs)"
  exit
}

# Load one corner only. With both corners in one session the fast model takes the
# slow clock-to-output, which would hide hold misses at the chip level.
if {![regexp {^model_(func|shift)_(slow|fast)$} $view -> mode corner]} {
  error "handoff: unknown view $view"
}
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  if {$corner eq "fast"} {
    set lib [file join [file dirname $lib] [string map {_SS_ _FF_} [file tail $lib]]]
  }
  read_liberty $lib
}
read_db $build_dir/final.odb

# Read the resolved constraints without the outside drivers, then the parasitics
read_sdc $::env(MODEL_SDC_DIR)/piedmont_$mode.sdc
read_spef $build_dir/final.spef

# Write the timing model
write_timing_model -library_name piedmont_${mode}_$corner -cell_name piedmont $out_dir/piedmont_${mode}_$corner.lib
puts "handoff: wrote piedmont_${mode}_$corner.lib ($mode mode, $corner corner)"
