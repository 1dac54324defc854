# Shift mode timing of a routed stage

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/report_procs.tcl
set stage $::env(STAGE)
set sdc_file constraints/piedmont_shift.sdc
set ::clock_tree_built 1
load_corners $stage
read_spef $build_dir/$stage.spef
free_shift_clock
report_stage_timing ${stage}_shift
report_register_timing ${stage}_shift
