# Fast functional model written with both corners loaded

source flow/common.tcl
source flow/corners.tcl
set sdc_file $::env(MODEL_SDC)
load_corners final
read_spef $build_dir/final.spef

# Write the fast model in place of the linked one
set model $::env(DAMAGED_DIR)/piedmont_func_fast.lib
file delete $model
write_timing_model -corner fast -library_name piedmont_func_fast -cell_name piedmont $model
puts "damaged: piedmont_func_fast.lib, written with both corners loaded"
