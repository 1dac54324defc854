# Piedmont-RFPWM functional mode

set_units -time ps -capacitance fF

# Clocks
# clk_dp runs at 1474.56 MHz, 12 times the NR sample rate, from release 3.0 on
# (1228.8 MHz, 813.8 ps, in release 2.0). Every bound below that follows
# clk_dp's period is derived from this variable.
set clk_dp_period 678.1
create_clock -name clk_dp -period $clk_dp_period [get_ports clk_dp]
set_clock_uncertainty -setup 25.0 [get_clocks clk_dp]
set_clock_uncertainty -hold 8.0 [get_clocks clk_dp]

create_clock -name clk_obs -period 2034.5 [get_ports clk_obs]
set_clock_uncertainty -setup 61.1 [get_clocks clk_obs]
set_clock_uncertainty -hold 8.0 [get_clocks clk_obs]

create_clock -name hclk -period 2500.0 [get_ports hclk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Propagate clocks once the tree exists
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

# Functional mode: scan_mode selects the functional clock at every root mux
# and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set arrival(clk_dp) [at_mean_arrival clk_dp]
set arrival(clk_obs) [at_mean_arrival clk_obs]
set arrival(hclk) [at_mean_arrival hclk]

# I/Q from the DFE, west
set iq_ports [get_ports {iq_i* iq_q* iq_valid iq_tx_on}]
set_input_delay {*}$arrival(clk_dp) -max 330.0 $iq_ports
set_input_delay {*}$arrival(clk_dp) -min 0.0 $iq_ports

# Edge frame to the DTC drivers, east
set dtc_ports [get_ports {dtc_*}]
set_output_delay {*}$arrival(clk_dp) -max 410.0 $dtc_ports
set_output_delay {*}$arrival(clk_dp) -min 0.0 $dtc_ports

# Observation ADC, south
set obs_ports [get_ports {obs_i* obs_q* obs_valid}]
set_input_delay {*}$arrival(clk_obs) -max 810.0 $obs_ports
set_input_delay {*}$arrival(clk_obs) -min 0.0 $obs_ports

# AHB-Lite, north
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$arrival(hclk) -max 1100.0 $ahb_inputs
set_input_delay {*}$arrival(hclk) -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$arrival(hclk) -max 1100.0 $ahb_outputs
set_output_delay {*}$arrival(hclk) -min 0.0 $ahb_outputs

# Asynchronous resets
# Each reset port reaches only the clear pins of its reset synchronizers, which
# release on their own clock, so the port path is bounded to one clk_dp period
# to keep the synchronizers of one reset together, and removal is not timed.
set reset_ports [get_ports {rst_dp_n rst_obs_n hresetn}]
set_max_delay $clk_dp_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between clk_dp and hclk
# Register, LUT and status data are held while a toggle crosses through a
# two-flop synchronizer, so a bound of one clk_dp period keeps every data bit
# settled before the synchronized toggle qualifies it. Hold is not timed
# across asynchronous clocks.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dp]
# The acknowledge toggle, read data and status return to hclk under the same
# handshake, with the same bound.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_dp] -to [get_clocks hclk]

# Crossings between clk_obs and hclk
# The capture arm and the done toggle cross through two-flop synchronizers with
# their sequence bits held, bounded to one clk_obs period. Hold is not timed
# across asynchronous clocks.
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_obs]
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks hclk]

# Scan ports
# Functional mode: scan_en is 0, so no scan input reaches a register, and
# the inputs are taken as 0 to leave no untimed check on a chain's first flop.
set_case_analysis 0 [get_ports scan_in*]
# The scan outputs carry nothing in functional mode, so they are bounded to
# one clk_dp period to keep every chain end timed, and hold is not timed.
set_max_delay $clk_dp_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
