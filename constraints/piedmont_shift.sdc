# Piedmont-RFPWM scan shift mode

set_units -time ps -capacitance fF

# Clock
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Propagate the clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan mode: every root mux selects scan_clk, every clock gate is open and the
# reset synchronizers are held released. scan_en is left free, so shift and
# capture paths are both timed at the scan clock.
set_case_analysis 1 [get_ports scan_mode]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port against the tester's scan clock
set scan_inputs [get_ports {
  iq_* obs_* scan_en scan_in* rst_dp_n rst_obs_n hresetn clk_dp clk_obs hclk
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready
}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000.0 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000.0 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [all_outputs]
