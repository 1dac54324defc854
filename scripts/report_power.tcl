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

# Report each SRAM's power and the share of clk_dp cycles that reach its clock pin
set clk_dp_period_s [expr {[get_property [get_clocks clk_dp] period] * 1e-12}]
foreach macro [get_cells -filter {ref_name =~ fake*} *] {
  set name [get_full_name $macro]
  set clock_pin [get_pins -quiet $name/clk]
  set share -
  if {[llength $clock_pin] == 1} {
    set density [lindex [get_property $clock_pin activity] 0]
    set share [format %.4f [expr {$density * $clk_dp_period_s / 2.0}]]
  }
  set power [sta::instance_power $macro [sta::cmd_corner]]
  puts [format "macro %s %s clocked %s internal %.5f switching %.5f leakage %.5f total %.5f" $name \
    [get_property $macro ref_name] $share {*}[lmap watts $power {expr {$watts * 1000.0}}]]
}
