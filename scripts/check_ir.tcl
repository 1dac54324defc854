# Static IR drop of the final layout

source flow/common.tcl

proc fail {text} {
  puts "ir: FAIL $text"
  exit 1
}

proc say {text} {
  puts "ir: $text"
}

# Check the inputs
foreach variable {ODB SPEF SDC SAIF IR_SETTINGS REPORT WORK_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {ODB SPEF SDC SAIF IR_SETTINGS} {
  if {![file isfile $::env($variable)]} {
    fail "missing $::env($variable)"
  }
}
if {[file mtime $::env(SAIF)] < [file mtime $::env(ODB)]} {
  fail "the activity $::env(SAIF) is older than the layout $::env(ODB)"
}
source $::env(IR_SETTINGS)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir [file dirname $::env(REPORT)]

# Only the slow corner's Liberty is read, so no other power corner can be judged
if {$ir_corner ne "SS"} {
  fail "the limits ask for power at $ir_corner, and the check reads the SS Liberty only"
}

# Take the supply from the standard cells' Liberty. The SRAM views are typical only and
# state 0.7 V, so they are left out.
set cell_liberty [lsearch -all -inline -not $liberty_files */fake*]
set voltages {}
foreach lib $cell_liberty {
  set channel [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set voltage ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $line -> voltage]} {
      break
    }
  }
  close $channel
  if {$voltage eq ""} {
    fail "no nom_voltage in $lib"
  }
  dict lappend voltages $voltage [file tail $lib]
}
if {[dict size $voltages] != 1} {
  fail "the cell libraries disagree on nom_voltage: [dict keys $voltages]"
}
set supply [lindex [dict keys $voltages] 0]
say "supply $supply V, the nom_voltage of [llength $cell_liberty] SS cell libraries"

# Read the cells and the layout
foreach lib $cell_liberty {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] [$inst getName]
  }
}
dict for {type names} $macros {
  set lib $platform_dir/lib/NLDM/$type.lib
  if {![file isfile $lib]} {
    fail "no Liberty for $type at $lib"
  }
  read_liberty $lib
}
say "layout $::env(ODB): [llength [$block getInsts]] instances, [llength [concat {*}[dict values $macros]]] macros"

# Read the constraints and the via resistances
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Give every metal layer the resistance of the platform's extraction rules, which the flow's
# extraction reads too. The platform's layer values are fitted to routed signal nets (M1 at
# 2.25 times the rules' figure) and leave M8 and M9 at zero, on which the grid analysis stops.
set rules_file $platform_dir/rcx_patterns.rules
set channel [open $rules_file]
set rules [read $channel]
close $channel
set grid_layers {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net"
  }
  foreach swire [$db_net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set grid_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
if {[dict size $grid_layers] == 0} {
  fail "no supply metal in the layout"
}
set sheet_resistance {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  set pattern "\nMetal $level RESOVER 0\nDIST count \[0-9\]+ width (\[0-9.\]+)\n\[0-9.\]+ \[0-9.\]+ \[0-9.\]+ (\[0-9.eE+-\]+)\n"
  if {![regexp $pattern $rules -> width resistance] || $resistance <= 0} {
    if {[dict exists $grid_layers $name]} {
      fail "no resistance of $name in $rules_file"
    }
    continue
  }

  # Scale the rules' value to the layer's default width, to which set_layer_rc refers
  set default_width [to_um [$layer getWidth]]
  set resistance [expr {$resistance * $width / $default_width}]
  set_layer_rc -layer $name -resistance $resistance
  lappend sheet_resistance [format "%s %.3f" $name [expr {1000.0 * $resistance * $default_width}]]
}
say "sheet resistance in ohm/sq from the extraction rules: [join $sheet_resistance {, }]"

# Read the parasitics and the workload's activity
read_spef $::env(SPEF)
with_output_to_variable annotation {
  read_saif -scope $ir_saif_scope $::env(SAIF)
  report_activity_annotation
}
puts $annotation
if {![regexp -line {^saif\s+([0-9]+)$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
  fail "no activity annotation read from $::env(SAIF)"
}
set annotated_share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
if {$annotated_share < $ir_annotated_least} {
  fail [format "the activity reaches only %.1f%% of the pins" [expr {100.0 * $annotated_share}]]
}
say [format "activity on %.1f%% of the pins, scope %s" [expr {100.0 * $annotated_share}] $ir_saif_scope]

# Give each macro its Liberty power plus the stated power of its type. A larger stated power
# can be asked for through IR_MACRO_SCALE, which only the bad case sets.
set macro_scale 1.0
if {[info exists ::env(IR_MACRO_SCALE)] && $::env(IR_MACRO_SCALE) ne ""} {
  set macro_scale $::env(IR_MACRO_SCALE)
  if {![string is double -strict $macro_scale] || $macro_scale <= 0} {
    fail "IR_MACRO_SCALE is $macro_scale, not a positive number"
  }
  say "stated macro power scaled by $macro_scale"
}
set corner [sta::cmd_corner]
set power_lines {}
dict for {type names} $macros {
  if {![dict exists $ir_macro_mw $type]} {
    fail "[string map {\\ ""} [lindex $names 0]] ($type) has no stated power in the limits' macro_mw"
  }
  set stated [expr {$macro_scale * [dict get $ir_macro_mw $type]}]
  foreach cell [get_cells -filter "ref_name == $type" *] {
    set name [get_full_name $cell]
    set liberty_mw [expr {1000.0 * [lindex [sta::instance_power $cell $corner] 3]}]
    set_pdnsim_inst_power -inst $name -power [expr {($liberty_mw + $stated) * 1e-3}]
    lappend power_lines [format "%-36s %-20s %8.3f %8.3f %8.3f" $name $type $liberty_mw $stated \
      [expr {$liberty_mw + $stated}]]
  }
  if {[llength [get_cells -filter "ref_name == $type" *]] != [llength $names]} {
    fail "the timing view holds another number of $type macros than the layout"
  }
  say "[llength $names] x $type: [dict get $ir_macro_mw $type] mW stated"
}
dict for {type stated} $ir_macro_mw {
  if {![dict exists $macros $type]} {
    say "$type: $stated mW stated, not in the layout"
  }
}
set power [sta::design_power $corner]
say [format "power %.3f mW by Liberty, of which macros %.3f mW" [expr {1000.0 * [lindex $power 3]}] \
  [expr {1000.0 * [lindex $power 19]}]]

# Find each net's block pin shapes on their highest layer
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set shapes {}
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend shapes [list [$layer getRoutingLevel] [$layer getName] [to_um [$box xMin]] [to_um [$box yMin]] \
          [to_um [$box xMax]] [to_um [$box yMax]]]
      }
    }
  }
  if {$shapes eq ""} {
    fail "$net has no block pin shapes"
  }
  set top_level [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 0}]]
  set top_shapes {}
  foreach shape $shapes {
    lassign $shape level layer_name
    if {$level == $top_level} {
      lappend top_shapes [lrange $shape 2 end]
      dict set pin_layer $net $layer_name
    }
  }
  dict set pin_shapes $net $top_shapes
  say "$net: [llength $top_shapes] pin shapes on [dict get $pin_layer $net]"
}
dict set rail_voltage VDD $supply
dict set rail_voltage VSS 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $rail_voltage $net]
}

# Write the ideal feed: squares as wide as each pin shape, laid end to end along it
foreach net {VDD VSS} {
  set channel [open $work_dir/ideal_$net.vsrc w]
  set count 0
  foreach shape [dict get $pin_shapes $net] {
    lassign $shape x_low y_low x_high y_high
    set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
    set length [expr {max($x_high - $x_low, $y_high - $y_low)}]
    set squares [expr {int(ceil($length / $width))}]
    set step [expr {$length / $squares}]
    for {set i 0} {$i < $squares} {incr i} {
      if {$x_high - $x_low < $y_high - $y_low} {
        set x [expr {($x_low + $x_high) / 2.0}]
        set y [expr {$y_low + ($i + 0.5) * $step}]
      } else {
        set x [expr {$x_low + ($i + 0.5) * $step}]
        set y [expr {($y_low + $y_high) / 2.0}]
      }
      puts $channel [format "%.4f, %.4f, %.4f, %s" $x $y $width [dict get $rail_voltage $net]]
      incr count
    }
  }
  close $channel
  say "ideal feed of $net: $count squares over its [dict get $pin_layer $net] pins"
}

# Write the feed through vias: one square as wide as the pin shape under each feed point
foreach net {VDD VSS} {
  set channel [open $work_dir/vias_$net.vsrc w]
  foreach point [dict get $ir_feed_points $net] {
    lassign $point layer x y
    if {$layer ne [dict get $pin_layer $net]} {
      fail "feed point ($x, $y) of $net is on $layer, and the pins' highest layer is [dict get $pin_layer $net]"
    }
    set width ""
    foreach shape [dict get $pin_shapes $net] {
      lassign $shape x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
        break
      }
    }
    if {$width eq ""} {
      fail "feed point ($x, $y) of $net lies on no $net pin shape on $layer"
    }
    puts $channel [format "%.4f, %.4f, %.4f, %s" $x $y $width [dict get $rail_voltage $net]]
  }
  close $channel
  say "feed of $net through vias: [llength [dict get $ir_feed_points $net]] points"
}

# Solve one net for one feed; the worst instance pin of the voltage file gives the spot
proc solve {feed net} {
  set voltage_file $::work_dir/${feed}_$net.csv
  file delete $voltage_file
  if {[catch {
    with_output_to_variable text {
      analyze_power_grid -net $net -vsrc $::work_dir/${feed}_$net.vsrc -voltage_file $voltage_file
    }
  } message]} {
    fail "the $feed feed of $net was not solved: $message"
  }
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> solver_drop] || ![string is double -strict $solver_drop]} {
    fail "no worst drop in the analysis of $net, $feed feed"
  }
  if {![file isfile $voltage_file]} {
    fail "no voltage file for $net, $feed feed"
  }
  set channel [open $voltage_file]
  set header [gets $channel]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $voltage_file: $header"
  }
  set rail [dict get $::rail_voltage $net]
  set worst {}
  set rows 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $channel
      fail "unparsed line in $voltage_file: $line"
    }
    set drop [expr {abs($rail - [lindex $fields 5])}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop {*}[lrange $fields 0 4]]
    }
    incr rows
  }
  close $channel
  if {$rows == 0} {
    fail "no instance pins in $voltage_file"
  }
  lassign $worst pin_drop instance terminal layer x y
  set master [[$::block findInst $instance] getMaster]
  set drop [expr {max($solver_drop, $pin_drop)}]
  return [list $drop $x $y [string map {\\ ""} $instance] [$master getName]]
}

# Solve both rails for both feeds and judge each against the goal
set report_lines {}
set misses {}
set worst_pct 0.0
set feed_name [dict create ideal "ideal feed" vias "feed through vias"]
foreach feed {ideal vias} {
  foreach net {VDD VSS} {
    lassign [solve $feed $net] drop x y instance cell
    set drop_mv [expr {1000.0 * $drop}]
    set drop_pct [expr {100.0 * $drop / $supply}]
    set worst_pct [expr {max($worst_pct, $drop_pct)}]
    set passed [expr {$drop_pct <= $ir_goal_pct}]
    lappend report_lines [format "%-6s %-4s %8.2f %8.3f  %-6s  %8.3f %8.3f  %s (%s)" $feed $net $drop_mv $drop_pct \
      [expr {$passed ? "met" : "missed"}] $x $y $instance $cell]
    say [format "%s, %s: %.2f mV, %.3f%% of %s V, worst at (%.3f, %.3f), %s (%s)" [dict get $feed_name $feed] $net \
      $drop_mv $drop_pct $supply $x $y $instance $cell]
    if {!$passed} {
      lappend misses [format "%s %s %.3f%%" $feed $net $drop_pct]
    }
  }
}

# Write the report
set channel [open $::env(REPORT) w]
puts $channel "Static IR drop at $ir_corner"
puts $channel ""
puts $channel "layout      $::env(ODB)"
puts $channel "parasitics  $::env(SPEF)"
puts $channel "activity    $::env(SAIF), scope $ir_saif_scope"
puts $channel "supply      $supply V"
puts $channel "goal        $ir_goal_pct% a rail"
puts $channel "metal       [join $sheet_resistance {, }] ohm/sq, from the extraction rules"
puts $channel "feeds       ideal: every pin shape on the highest layer; vias: the listed points"
if {$macro_scale != 1.0} {
  puts $channel "stated macro power scaled by $macro_scale"
}
puts $channel ""
puts $channel [format "%-36s %-20s %8s %8s %8s" macro type liberty stated total]
puts $channel [join $power_lines \n]
puts $channel ""
puts $channel [format "%-6s %-4s %8s %8s  %-6s  %8s %8s  %s" feed net mV % goal x_um y_um "worst instance"]
puts $channel [join $report_lines \n]
close $channel
say "report in $::env(REPORT)"

if {$misses ne ""} {
  fail "[join $misses {, }] above the goal of $ir_goal_pct%"
}
say [format "PASS worst drop %.3f%% of the supply, goal %s%%" $worst_pct $ir_goal_pct]
