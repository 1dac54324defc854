# Clock trunk and trees

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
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

# Put a trunk cell on the row at y, on the free site nearest to x, and fix it there. Only
# fixed cells count as taken; detailed placement moves the others out of the way.
proc place_trunk_cell {inst x y} {
  set block [ord::get_db_block]
  foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $y} {
      set row $candidate
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$other getBBox]
      if {[$box yMin] < $y + $::row_height && [$box yMax] > $y} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set width [[$inst getMaster] getWidth]
  set row_box [$row getBBox]
  set origin [lindex [$row getOrigin] 0]
  set start [expr {$origin + round(double($x - $origin) / $::site_width) * $::site_width}]
  for {set step 0} {$step < 2000} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
    if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no free site for [$inst getName] near [to_um $x] [to_um $y]"
}

# Faster flavours of a cell: LVT after RVT, then SLVT
proc faster_flavours {master_name} {
  regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour
  set order {R L SL}
  set faster {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    lappend faster $stem$next
  }
  return $faster
}

# Insert a buffer and give it a plain name; insert_buffer appends a number to the one asked for
proc add_buffer {name cell args} {
  set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net {*}$args]]]
  $inst rename $name
  return $inst
}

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
proc fastest_flavour {inst} {
  set faster [faster_flavours [[$inst getMaster] getName]]
  if {[llength $faster]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $faster end]]
  }
}
fastest_flavour $mux
set east [expr {[$core xMax] - [[$mux getMaster] getWidth]}]
place_trunk_cell $mux $east $y_centre

# Put the root buffer beside it; it drives the trunk west along the centre line
set root_buffer [add_buffer clk_dp_root BUFx16f_ASAP7_75t_SL -net [$root_net getName]]
place_trunk_cell $root_buffer [expr {$east - [[$root_buffer getMaster] getWidth]}] $y_centre
set trunk_net [output_net $root_buffer]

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
# of their own; they join the register tree of their clock below
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend sram_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "SRAM clock pins held back: [llength $sram_clocks]"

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
foreach port {clk_obs hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [output_net [$iterm getInst]]
    }
  }
  lappend tree_nets [$root getName]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [[output_net [$iterm getInst]] getName]
    }
  }
}
puts "tree nets: $tree_nets"

# Build the trees of SLVT buffers: RVT ones take about 55 ps a level at SS, and three levels
# below a lane gate would put its leaves over 330 ps
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 20

# Give each SRAM clock pin a leaf buffer of its own beside it, on the level above the
# register tree's leaf buffers. An SRAM clock pin loads 25 fF, as much as 40 flops, and
# slows a shared leaf net by about 30 ps.
foreach pair $sram_clocks {
  lassign $pair iterm old_net
  lassign [$iterm getAvgXY] - x y
  set best {}
  foreach net [leaf_nets $old_net] {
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
  set leaf_driver [[lindex $best 0] getInst]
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
global_connect

set pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_SL}

# Take a pad out again, keeping the net on the given side of it
proc remove_pad {pad keep} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  if {$keep eq "input"} {
    set kept $input_net
    set dropped $output_net
  } else {
    set kept $output_net
    set dropped $input_net
  }
  foreach iterm [$dropped getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $kept
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $dropped
}

# Bring an arrival up to its aim with pads put in by insert_command, which returns the new
# pad. Each pad takes the cell of pad_cells that lands closest, and comes out again where
# even that is further off than without it. The arrival is measured by
# measure_command after a new estimate.
proc pad_to {label aim measure_command insert_command keep} {
  set arrival [{*}$measure_command]
  set count 0
  while {$aim - $arrival > 2.0 && $count < 12} {
    set pad [{*}$insert_command $count]
    estimate_parasitics -placement
    set best [list [[$pad getMaster] getName] [{*}$measure_command]]
    foreach master_name $::pad_cells {
      if {abs($aim - [lindex $best 1]) <= 2.0} {
        break
      }
      $pad swapMaster [[ord::get_db] findMaster $master_name]
      estimate_parasitics -placement
      set trial [{*}$measure_command]
      if {abs($aim - $trial) < abs($aim - [lindex $best 1])} {
        set best [list $master_name $trial]
      }
    }
    if {abs($aim - [lindex $best 1]) >= abs($aim - $arrival)} {
      remove_pad $pad $keep
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    incr count
    estimate_parasitics -placement
    set arrival [{*}$measure_command]
  }
  puts [format "%s: %d pads, %.1f ps against %.1f ps" $label $count $arrival $aim]
  return $arrival
}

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
set_propagated_clock [all_clocks]
clock_estimate
foreach tap $::plan_taps {
  lassign $tap name instance budget
  pad_to "tap $name" $budget [list tap_arrival $instance] [list pad_before_tap $name] input
}

proc leaf_mean {instance} {
  set leaves [clock_leaves [tap_net $instance]]
  set sum 0.0
  foreach leaf $leaves {
    set sum [expr {$sum + [late_arrival $leaf]}]
  }
  return [expr {$sum / [llength $leaves]}]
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
  pad_to "leaves $name" [expr {max($leaf_budget, $latest)}] [list leaf_mean $instance] [list pad_after_tap $name $instance] output
}

# Time the propagated tree from here on; the port budgets follow the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
clock_estimate
report_stage_timing cts_before_repair

# Repair setup at SS and hold at FF; both corners are loaded
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
clock_estimate
report_stage_timing cts
report_design_area

save_stage cts
