# Clock trunk and trees

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source flow/power_procs.tcl
load_corners detail_place
set block [ord::get_db_block]
read_clock_plan flow/clock_plan.txt

# Upper clock nets go on M6 and M7, where the trunk runs, and the registers' own nets stay
# low. Clock wires are estimated on M5, where most of the tree is routed; the platform's
# clock value is for a thin M2 wire.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5

# Rows of the centre line
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]
set y_centre [expr {[$core yMin] + $row_count / 2 * $row_height}]

# Find the root mux and the trunk net behind it
set port_net [[$block findBTerm clk_dp] getNet]
set mux {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
set root_net [output_net $mux]
puts "clk_dp root: [$mux getName] drives [$root_net getName], [llength [$root_net getITerms]] pins"

# Move the mux to the clk_dp pin at the east end of the centre line. The mux and every
# cell on the trunk take the SLVT flavour: in RVT the port, mux, root buffer and tap buffer
# alone came to about 160 ps at a far tap at SS, against a budget of 120 ps.
fastest_flavour $mux
set east [expr {[$core xMax] - [[$mux getMaster] getWidth]}]
place_trunk_cell $mux $east $y_centre

# Put the root buffer beside it; it drives the trunk west along the centre line
set root_buffer [add_buffer clk_dp_root BUFx16f_ASAP7_75t_SL -net [$root_net getName]]
place_trunk_cell $root_buffer [expr {$east - [[$root_buffer getMaster] getWidth]}] $y_centre
set trunk_net [output_net $root_buffer]

# Put the scan_clk port buffer at its pin, driving the clk_dp mux alone, and give the west
# branch to the hclk and clk_obs muxes a buffer of its own beside it. Left to the placer,
# the port buffer stood 7 um from the pin with both branches on its net, which made every
# clk_dp leaf 14.5 ps later in shift mode in release 3.0 than in release 2.0.
set scan_port [$block findBTerm scan_clk]
foreach iterm [[$scan_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set scan_buffer [$iterm getInst]
  }
}
set scan_pin_x [expr {([[$scan_port getBBox] xMin] + [[$scan_port getBBox] xMax]) / 2}]
set top_row_y [expr {[$core yMax] - $row_height}]
place_trunk_cell $scan_buffer [expr {$scan_pin_x - [[$scan_buffer getMaster] getWidth] / 2}] $top_row_y
set west_loads {}
foreach iterm [[output_net $scan_buffer] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
    lappend west_loads [sta::find_pin [iterm_name $iterm]]
  }
}
set scan_west [add_buffer scan_clk_west BUFx4_ASAP7_75t_SL -load_pins $west_loads]
lassign [$scan_buffer getLocation] scan_x
place_trunk_cell $scan_west [expr {$scan_x - [[$scan_west getMaster] getWidth]}] $top_row_y
puts "scan_clk: [$scan_buffer getName] at the pin for the clk_dp mux, [llength $west_loads] west loads on [$scan_west getName]"

# Give each gated region a tap buffer beside its gate, on the gate's own row
foreach tap $::plan_taps {
  lassign $tap name instance
  set gate_pin [tap_iterm $instance]
  if {$gate_pin eq "NULL" || [$gate_pin isOutputSignal]} {
    continue
  }
  set gate [$gate_pin getInst]
  fastest_flavour $gate
  lassign [$gate getLocation] gate_x gate_y
  set buffer [add_buffer clk_dp_tap_$name BUFx4_ASAP7_75t_SL -load_pins [sta::find_pin [iterm_name $gate_pin]]]
  set row_y [expr {abs($gate_y - $y_centre) <= $row_height ? $gate_y : $y_centre}]
  place_trunk_cell $buffer [expr {$gate_x - [[$buffer getMaster] getWidth]}] $row_y
  puts "tap $name: [$buffer getName] at [to_um [lindex [$buffer getLocation] 0]] [to_um [lindex [$buffer getLocation] 1]] for [$gate getName]"
}

# Put the ungated leaves on one buffer at the west end; the floorplan report gives its place
set always_on_x [to_um [$core xMin]]
set report [open $report_dir/floorplan.txt]
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "tap" && [lindex $line 1] eq "always_on"} {
    set always_on_x [lindex $line 2]
  }
}
close $report
set ungated {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clk_dp_* [[$iterm getInst] getName]]} {
    lappend ungated [sta::find_pin [iterm_name $iterm]]
  }
}
set always_on [add_buffer clk_dp_tap_always_on BUFx4_ASAP7_75t_SL -load_pins $ungated]
place_trunk_cell $always_on [um $always_on_x] $y_centre
puts "tap always_on: [llength $ungated] clock pins on [$always_on getName]"

# Trunk rule: 0.16 um on M6, legal in its width table. A wire that wide needs 0.072 um
# by the spacing table, so double spacing is twice that.
create_ndr -name clock_trunk -width {M6 0.16} -spacing {M6 0.144 M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# Disconnect the SRAM clock pins, so that the tree builder does not give them a macro tree
# of their own; they join the register tree of their clock below. A LUT bank's pin stays
# on its bank gate, and the gate's clock pin is held back in its place.
set sram_clocks {}
set bank_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set gate {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *.u_lut.u_gate_* [[$driver getInst] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate ne {}} {
        set gate_clock [$gate findITerm CLK]
        lappend bank_gates [list $gate $iterm [$gate_clock getNet]]
        $gate_clock disconnect
      } else {
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "SRAM clock pins held back: [llength $sram_clocks], bank gates held back: [llength $bank_gates]"

# Tree nets: each tap's own net, and the roots and gated nets of clk_obs and hclk
set tree_nets {}
foreach tap $::plan_taps {
  lassign $tap name instance
  set net [tap_net $instance]
  if {$net eq "NULL"} {
    error "tap $name: nothing found at $instance"
  }
  lappend tree_nets [$net getName]
}
set bus_tree_nets {}
foreach port {clk_obs hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [output_net [$iterm getInst]]
    }
  }
  lappend bus_tree_nets [$root getName]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend bus_tree_nets [[output_net [$iterm getInst]] getName]
    }
  }
}
lappend tree_nets {*}$bus_tree_nets
puts "tree nets: $tree_nets"

# Build the trees of LVT buffers. SLVT ones draw about 0.6 mW more across the trees, and L
# adds about 20 ps from gate to leaf at SS, which the plan's leaf budget of 280 ps holds.
# RVT ones take about 55 ps a level, and three levels below a lane gate would pass 330 ps.
# No BUFx16f: release 2.0's worst supply drop sat in the rail under one of them, and at
# 1474.56 MHz its current would take the drop through vias past the block's 1.25%.
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 20

# Keep the trees of clk_obs and hclk in SL, as before. With either in L the hand-off model's
# shift-mode output arcs lay 1.01 ps (ahb_hresp) or 1.12 ps (scan_out[0]) from the netlist,
# over the read-back's 1 ps, and SL on only the clock paths of the port flops did not mend
# it. These trees are small and run at half the rate of clk_dp or less.
set pending {}
foreach name $bus_tree_nets {
  lappend pending [$block findNet $name]
}
set bus_buffers 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_clock_buffer $inst]} {
      set_master $inst [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]
      incr bus_buffers
      lappend pending [output_net $inst]
    }
  }
}
puts "clk_obs and hclk trees: $bus_buffers buffers in SL"

# Driver of the leaf net nearest to a point
proc nearest_leaf_driver {nets x y} {
  set best {}
  foreach net $nets {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] - driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $driver $distance]
        }
      }
    }
  }
  return [[lindex $best 0] getInst]
}

# Give each SRAM clock pin a leaf buffer of its own beside it, on the level above the
# register tree's leaf buffers. An SRAM clock pin loads 25 fF, as much as 40 flops, and
# slows the leaf net that it joins by up to 30 ps.
foreach pair $sram_clocks {
  lassign $pair iterm old_net
  lassign [$iterm getAvgXY] - x y
  set leaf_driver [nearest_leaf_driver [leaf_nets $old_net] $x $y]
  set parent_net [[$leaf_driver findITerm A] getNet]
  regsub -all {[^A-Za-z0-9_]} [iterm_name $iterm] _ stem
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$stem]
  set net [odb::dbNet_create $block clknet_sram_$stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts "SRAM clock [iterm_name $iterm]: [$buffer getName] on [$parent_net getName]"
}

# Hang each bank gate on the level above the leaf buffers, in place of a leaf buffer, and
# put it beside its bank's clock pin, which it drives alone. An ICGx4 in L took 59 ps at SS
# into the 25 fF pin, 20 ps more than a leaf buffer, and put the bank pins up to 31 ps after
# the leaf aim; the strongest ICG in SL lands them with the flops.
foreach entry $bank_gates {
  lassign $entry gate pin old_net
  set_master $gate ICGx8DC_ASAP7_75t_SL
  lassign [$pin getAvgXY] - x y
  set leaf_driver [nearest_leaf_driver [leaf_nets $old_net] $x $y]
  set parent_net [[$leaf_driver findITerm A] getNet]
  [$gate findITerm CLK] connect $parent_net
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  $gate setPlacementStatus PLACED
  puts "bank gate [$gate getName]: on [$parent_net getName] beside [iterm_name $pin]"
}
global_connect

proc tap_arrival {instance} {
  return [late_arrival [tap_iterm $instance]]
}

# Put a pad between the trunk and the tap's buffer
proc pad_before_tap {name count} {
  set buffer [[ord::get_db_block] findInst clk_dp_tap_$name]
  set pad [add_buffer clk_dp_pad_${name}_$count BUFx2_ASAP7_75t_R -load_pins [sta::find_pin [$buffer getName]/A]]
  lassign [$buffer getLocation] x y
  place_trunk_cell $pad [expr {$x - [[$pad getMaster] getWidth]}] $y
  return $pad
}

# Bring every tap to its budget, near taps by the most pads
set pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
clock_estimate
foreach tap $::plan_taps {
  lassign $tap name instance budget
  pad_to "tap $name" $budget $pad_cells [list tap_arrival $instance] [list pad_before_tap $name] input
}

proc leaf_mean {instance} {
  return [mean_arrival [clock_leaves [tap_net $instance]]]
}

# Put a pad between the region's gate, or its always-on buffer, and its tree
proc pad_after_tap {name instance count} {
  return [add_buffer clk_dp_leaf_pad_${name}_$count BUFx4_ASAP7_75t_R -net [[tap_net $instance] getName]]
}

# Align every region's leaves on the plan's budget, or on the latest region where that is
# later, so that no region is left early
set natural {}
foreach tap $::plan_taps {
  lassign $tap name instance budget leaf_budget
  lappend natural [leaf_mean $instance]
}
set latest [tcl::mathfunc::max {*}$natural]
foreach tap $::plan_taps {
  lassign $tap name instance budget leaf_budget
  pad_to "leaves $name" [expr {max($leaf_budget, $latest)}] $pad_cells [list leaf_mean $instance] [list pad_after_tap $name $instance] output
}

# Balance the ungated registers of clk_obs and hclk against their gated ones; the tree
# builder leaves the gated branch a gate and a level later, which shift mode cannot hold

proc ungated_loads {root} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [sta::find_pin [iterm_name $iterm]]
    }
  }
  return $loads
}

proc ungated_mean {root} {
  set leaves {}
  foreach leaf [clock_leaves $root] {
    if {![string match ICG* [[[$leaf getInst] getMaster] getName]]} {
      lappend leaves $leaf
    }
  }
  return [mean_arrival $leaves]
}

proc pad_ungated {port root count} {
  return [add_buffer ${port}_ungated_pad_$count BUFx4_ASAP7_75t_R -load_pins [ungated_loads $root]]
}

foreach port {clk_obs hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [output_net [$iterm getInst]]
    }
  }
  set gated {}
  foreach leaf [clock_leaves $root] {
    if {[string match ICG* [[[$leaf getInst] getMaster] getName]]} {
      lappend gated [mean_arrival [clock_leaves [output_net [$leaf getInst]]]]
    }
  }
  pad_to "$port ungated registers" [tcl::mathfunc::max {*}$gated] $pad_cells [list ungated_mean $root] \
    [list pad_ungated $port $root] input
}

# Time the propagated tree from here on. The constraints are read once the wires are
# estimated, because the port budgets take as reference the register nearest the mean
# arrival, which without wires is a different one.
set ::clock_tree_built 1
clock_estimate
read_sdc $sdc_file

# Stitch each chain again with the flops of one leaf net next to each other. A shift path
# between two leaves carries their skew, and in release 4.0 every one of the 589 scan
# inputs that needed hold buffers was fed from another leaf. The chains keep their flops,
# lengths and last flop, so their balance and their end away from a synchronizer stay.
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [next_scan_flop [output_net $inst] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Keep each chain's clock domain and length from the stitch's report
set domains {}
set lengths {}
set chain_file [open $report_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    dict set domains [lindex $line 1] [lindex $line 2]
    dict set lengths [lindex $line 1] [lindex $line 3]
  }
}
close $chain_file

set hops_before 0
set hops_after 0
set chain_count 16
set report [open $report_dir/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set flops {}
  set flop [next_scan_flop [$scan_in getNet] 3]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet] 3]
  }
  if {[llength $flops] != [dict get $lengths $index]} {
    error "scan chain $index: [llength $flops] flops traced, [dict get $lengths $index] stitched"
  }
  set last [lindex $flops end]

  # Order the leaves by the mean position of their flops in the chain
  set groups {}
  set position 0
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set keyed {}
  dict for {leaf members} $groups {
    set positions [lmap member $members {lindex $member 0}]
    set mean [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]
    lappend keyed [list $mean [lmap member $members {lindex $member 1}]]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $group 1]
  }
  set at [lsearch -exact $order $last]
  set order [linsert [lreplace $order $at $at] end $last]

  # Count the shift paths between leaves before and after
  foreach list [list $flops $order] counter {hops_before hops_after} {
    for {set k 1} {$k < [llength $list]} {incr k} {
      if {[[[lindex $list $k] findITerm CLK] getNet] ne [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  # Connect scan_in to the first SI and each QN to the next SI
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set previous $first_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set polarity [expr {[llength $order] % 2 ? "inverted" : "true"}]
  puts $report "chain $index [dict get $domains $index] [llength $order] $polarity"
  foreach flop $order {
    puts $report "  [plain_name $flop]"
  }
}
close $report
puts "scan chains: $hops_before shift paths between leaves before, $hops_after after"

# Remove buffers that fed a scan input alone and now drive nothing, until none is left
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan chains: $removed buffers left without a load removed"
report_stage_timing cts_before_repair

# Repair setup at SS and hold at FF; both corners are loaded
# The tree is in the timing from here on, so the margin is the 18 ps of every later stage.
# On a placement the repair aims a further 1 to 1.5% of the period for the wires to come.
repair_timing -setup -setup_margin 18

# Give every data cell and flop the smallest drive, then the slowest flavour, that keeps 18
# ps of setup on its paths, ahead of hold repair, so that hold repair sees the slower cells.
# The placement estimate reads these paths 20 to 40 ps worse than the routes do, and the
# later stages keep 18 ps.
recover_drive "drive strength" 18
recover_threshold "threshold voltage" 18

# Repair hold with the kit's hold buffers
repair_hold
detailed_placement
check_placement -verbose
clock_estimate
report_stage_timing cts
report_design_area

save_stage cts
