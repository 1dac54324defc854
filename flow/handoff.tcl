# Hand-off views of the final layout

source flow/common.tcl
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

# Load one corner only. With both corners in one session the fast model takes the
# slow clock-to-output, which would hide hold misses at the chip level.
lassign [split $view _] mode corner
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

# Read the constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/final.spef

# Time shift mode as the flow does, with every register on scan_clk
if {$mode eq "shift"} {
  free_shift_clock
}

# Write the timing model
write_timing_model -library_name piedmont_${mode}_$corner -cell_name piedmont $out_dir/piedmont_${mode}_$corner.lib
puts "handoff: wrote piedmont_${mode}_$corner.lib ($mode mode, $corner corner)"
