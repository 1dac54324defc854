# Parasitic extraction and timing of a routed stage

source flow/common.tcl
source flow/corners.tcl
source flow/report_procs.tcl
set stage $::env(STAGE)
load_corners $stage
set ::clock_tree_built 1
read_sdc $sdc_file

# Extract in a session that writes no database, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef

# Time with the written parasitics; the timer sees none of the extraction until they are read.
# The constraints are read again on them, for the port budgets' reference register.
read_spef $build_dir/$stage.spef
read_sdc $sdc_file
report_stage_timing ${stage}_extracted
report_register_timing ${stage}_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
puts [exec cat $report_dir/${stage}_limits.txt]
