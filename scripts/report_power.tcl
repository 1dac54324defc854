# Standard-cell power from switching activity

source flow/common.tcl
read_libraries
read_def $::env(DEF)
read_constraints

# Take clk_dp at another period where the check asks for one, as for the 1228.8 MHz report
if {[info exists ::env(CLK_DP_PERIOD_PS)]} {
  create_clock -name clk_dp -period $::env(CLK_DP_PERIOD_PS) [get_ports clk_dp]
  puts "power: clk_dp at $::env(CLK_DP_PERIOD_PS) ps"
}

# Parasitics from extraction where the layout has them, else from placement
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "power: parasitics from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# Annotate the simulated activity and report
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 5
