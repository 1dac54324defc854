# Shift clock balance

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
set sdc_file constraints/piedmont_shift.sdc
set ::clock_tree_built 1
load_corners cts
set block [ord::get_db_block]

# The timer passes no edge through a clock gate whose test enable is held at 1, so the
# gated registers are measured with scan_mode left free and the functional side of each
# root mux disabled; scan_clk then reaches every register as it does in shift mode
unset_case_analysis [get_ports scan_mode]
set muxes [dict create]
foreach port {clk_dp clk_obs hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
      dict set muxes $port $mux
      set_disable_timing -from [[$iterm getMTerm] getName] -to Y [get_cells [string map {[ \\[ ] \\]} [$mux getName]]]
    }
  }
}
clock_estimate

# Clock pins of every register and macro of a root mux's clock, behind its gates too
proc domain_leaves {mux} {
  set leaves {}
  set pending [list [output_net $mux]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach leaf [clock_leaves $net] {
      if {[string match ICG* [[[$leaf getInst] getMaster] getName]]} {
        lappend pending [output_net [$leaf getInst]]
      } else {
        lappend leaves $leaf
      }
    }
  }
  return $leaves
}

proc domain_mean {port} {
  set sum 0.0
  set leaves [domain_leaves [dict get $::muxes $port]]
  foreach leaf $leaves {
    set sum [expr {$sum + [late_arrival $leaf]}]
  }
  return [expr {$sum / [llength $leaves]}]
}

# Put a pad between scan_clk and the scan input of a root mux
proc pad_before_mux {port count} {
  set mux [dict get $::muxes $port]
  set pin [sta::find_pin [$mux getName]/B1]
  return [add_buffer scan_clk_pad_${port}_$count HB4xp67_ASAP7_75t_R -load_pins $pin]
}

# Drive scan_clk from the port by a strong SLVT buffer; the port buffer that repair put
# there is an RVT BUFx3, which makes the shift clock 15 ps later than it needs to be
set scan_port_buffer {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set scan_port_buffer [$iterm getInst]
}
$scan_port_buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

# Build scan_clk's own tree from its port buffer to the three muxes; the tree builder
# counts the trees behind each mux, so the registers of the three clocks come out close
set scan_net [output_net $scan_port_buffer]
set clock_cells_before [llength [$block getInsts]]
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
puts "scan_clk tree: [expr {[llength [$block getInsts]] - $clock_cells_before}] cells"
clock_estimate

# Delay scan_clk into the hclk and clk_obs muxes until their registers are clocked with
# those of clk_dp. Their trees are one or two levels deep against five to seven for clk_dp,
# and without this hold fails by up to 130 ps at FF on the paths from hclk into clk_dp.
set aim [domain_mean clk_dp]
puts [format "clk_dp registers in shift mode: %.1f ps" $aim]
set shift_pads {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
foreach port {hclk clk_obs} {
  pad_to "$port registers" $aim $shift_pads [list domain_mean $port] [list pad_before_mux $port] input
}

# Repair hold in shift mode, which the functional constraints cannot see: the scan paths
# from QN to SI and the paths between the three clocks, now all clocked by scan_clk
report_stage_timing shift_clock_before_repair
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
clock_estimate
report_stage_timing shift_clock
save_stage shift_clock
