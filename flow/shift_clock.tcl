# Shift clock balance

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
set sdc_file constraints/piedmont_shift.sdc
set ::clock_tree_built 1
load_corners cts
set block [ord::get_db_block]

# Time with every register clocked
set muxes [free_shift_clock]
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
  return [mean_arrival [domain_leaves [dict get $::muxes $port]]]
}

# Put a pad between scan_clk and the scan input of a root mux
proc pad_before_mux {port count} {
  set mux [dict get $::muxes $port]
  set pin [sta::find_pin [$mux getName]/B1]
  return [add_buffer scan_clk_pad_${port}_$count HB4xp67_ASAP7_75t_R -load_pins $pin]
}

# Drive scan_clk from the port by a strong SLVT buffer. Repair put an RVT BUFx3 there,
# which drives the 60 um to the clk_dp mux and the 200 um west to the other two muxes.
set scan_port_buffer {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set scan_port_buffer [$iterm getInst]
}
$scan_port_buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]

# Let the legalizer move the wider buffer. The port buffers are fixed beside their pins, and
# on release 6.0's outline the scan_clk buffer ends one site from a tap in the top row.
$scan_port_buffer setPlacementStatus PLACED

# Delay scan_clk into the hclk and clk_obs muxes where their registers are clocked before
# those of clk_dp. With the scan_clk pin at the west end, hclk came 190 ps before clk_dp at
# FF, and hold failed by up to 130 ps on the paths from hclk into clk_dp.
set aim [domain_mean clk_dp]
puts [format "clk_dp registers in shift mode: %.1f ps" $aim]
set shift_pads {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
foreach port {hclk clk_obs} {
  pad_to "$port registers" $aim $shift_pads [list domain_mean $port] [list pad_before_mux $port] input
}

# Repair hold in shift mode, which the functional constraints cannot see: the scan paths
# from QN to SI and the paths between the three clocks, now all clocked by scan_clk. The
# constraints are read again on the padded tree's wires first, because the port budgets take
# as reference the register nearest the mean arrival; chosen without wires, it put seven
# hold buffers (110.9 ps more than needed) on iq_tx_on, which the functional setup lost.
clock_estimate
read_sdc $sdc_file
free_shift_clock
report_stage_timing shift_clock_before_repair
repair_hold
detailed_placement
check_placement -verbose
clock_estimate
report_stage_timing shift_clock
save_stage shift_clock
