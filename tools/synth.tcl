# Piedmont-RFPWM synthesis

set out_dir [lindex $argv 0]
set dpd_depth [lindex $argv 1]
set threads [lindex $argv 2]
file mkdir $out_dir

# Slow corner libraries from the make include, macros last
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Registers stay one to one with the RTL so that equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart so that every cell name starts with its unit's path
set_keep_hierarchy {
  clock_reset_ctrl gating_ctrl input_register polar_cordic level_selector
  phase_align carrier_nco slot_lane edge_slice dp_register_bank ahb_slave
  tx_capture obs_capture
}

read_rtl -top piedmont -parameter DPD_DEPTH=$dpd_depth [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/piedmont_func.sdc

set_thread_count $threads
# High effort also builds at medium and keeps the better; at 678.1 ps it placed 24 ps
# closer to the period than medium
synthesize -effort high -stages $out_dir/synth_stages

report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist -flat -paths $out_dir/synth.v
