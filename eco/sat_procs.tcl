# Functional ECO helpers

# Commands of the generated patch

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc eco_cell {name master pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend ::eco_added $inst
  return $inst
}

# A new register: D and QN now, clock, scan enable and scan input once it is placed
proc eco_flop {name master data output references} {
  set inst [eco_cell $name $master [list D $data QN $output]]
  dict set ::eco_flops $name $references
  return $inst
}

proc eco_beside {cell register} {
  dict set ::eco_beside $cell $register
}

proc eco_connect {name pin net} {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [patch_net $net]
}

# Placement of the new cells

# The unit of a cell's name, or top for a cell outside every unit
proc unit_of {name} {
  return [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the placed cells on a cell's nets, or {} while none is placed
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [cell_centre $neighbour] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Put each unit's new cells at one seed, the median of their placed neighbours, so that the
# legalizer packs them into the nearest free rows as one group with short wires. A cell in
# the list of cells to keep beside a start cell goes to that cell.
proc place_in_groups {cells beside} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $beside $name]} {
      set anchor [find_inst [dict get $beside $name]]
      $inst setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
      $inst setPlacementStatus PLACED
      continue
    }
    dict lappend groups [unit_of $name] $inst
  }

  # A few copied gates of a control unit go beside the register that drives them
  dict for {unit members} $groups {
    if {[llength $members] >= 8} {
      continue
    }
    foreach inst $members {
      set anchor [input_register $inst]
      if {$anchor ne {}} {
        $inst setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
    set unplaced {}
    foreach inst $members {
      if {![$inst isPlaced]} {
        lappend unplaced $inst
      }
    }
    if {[llength $unplaced]} {
      dict set groups $unit $unplaced
    } else {
      dict unset groups $unit
    }
  }
  set pending [dict keys $groups]
  while {[llength $pending]} {
    set waiting {}
    foreach unit $pending {
      set members [dict get $groups $unit]
      set xs {}
      set ys {}
      foreach inst $members {
        set centre [neighbour_centre $inst $placed]
        if {$centre ne {}} {
          lappend xs [lindex $centre 0]
          lappend ys [lindex $centre 1]
        }
      }
      if {[llength $xs] == 0} {
        lappend waiting $unit
        continue
      }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
      puts [format "placement: %d new cells of %s seeded at %.1f %.1f um" [llength $members] $unit [to_um $x] [to_um $y]]
    }
    if {[llength $waiting] == [llength $pending]} {
      error "placement: the new cells of $waiting have no placed neighbour"
    }
    set pending $waiting
  }
}

# Move each new cell of some units to the mean of its neighbours, new ones included, for a
# number of rounds: the cells of a chain of logic then line up between the start cells that
# they join
proc relax_new_cells {cells beside units rounds} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      dict set placed [$inst getName] 1
    }
  }
  set free {}
  foreach inst $cells {
    if {![dict exists $beside [$inst getName]] && [unit_of [$inst getName]] in $units} {
      lappend free $inst
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set moves {}
    foreach inst $free {
      lappend moves [list $inst [neighbour_centre $inst $placed]]
    }
    foreach move $moves {
      lassign $move inst centre
      if {$centre ne {}} {
        $inst setLocation {*}$centre
      }
    }
  }
  puts "placement: [llength $free] new cells relaxed over $rounds rounds"
}

# The start register that drives one of a cell's inputs, or {}
proc input_register {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [dict exists $::cells_before [$driver getName]] &&
          [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return {}
}

proc distance {a b} {
  lassign [cell_centre $a] ax ay
  lassign [cell_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nearest of a list of cells
proc nearest {inst candidates} {
  set best {}
  foreach candidate $candidates {
    set gap [distance $inst $candidate]
    if {$best eq {} || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

# Clock of the new registers

# A group of new registers on one gated clock gets a leaf buffer of its own, a copy of the
# leaf buffer of the nearest start register on that clock, driven from the same net, so that
# the start leaves keep their loads. A small group joins the leaves of its nearest registers.
proc clock_new_flops {group_size} {
  set block [ord::get_db_block]
  dict for {name references} $::eco_flops {
    dict lappend groups $references [find_inst $name]
  }
  set count 0
  dict for {references flops} $groups {
    set starts [lmap reference $references {chain_inst $reference}]
    if {[llength $flops] < $group_size} {
      foreach flop $flops {
        set reference [nearest $flop $starts]
        [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
        puts "clock: [plain_name $flop] on [[[$reference findITerm CLK] getNet] getName]"
      }
      continue
    }
    set xs [lmap flop $flops {lindex [cell_centre $flop] 0}]
    set ys [lmap flop $flops {lindex [cell_centre $flop] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set reference [nearest [lindex $flops 0] $starts]
    set leaf [[$reference findITerm CLK] getNet]
    set driver {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set parent [[$driver findITerm A] getNet]
    incr count
    set net [odb::dbNet_create $block clknet_sat_leaf_$count]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sat_leaf_$count]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_added $buffer
    dict set ::eco_nets [$parent getName] 1
    foreach flop $flops {
      [$flop findITerm CLK] connect $net
    }
    puts "clock: [llength $flops] registers on clkbuf_sat_leaf_$count ([[$driver getMaster] getName]), a copy of [$driver getName] on [$parent getName]"
  }
}

# Legalize the new cells with every start cell locked
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains

proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)} $line -> index clock]} {
      lappend chains [list $index $clock {}]
    } elseif {[string trim $line] ne ""} {
      lset chains end 2 [concat [lindex $chains end 2] [list [string trim $line]]]
    }
  }
  close $file
  return $chains
}

proc write_chains {path chains} {
  set file [open $path w]
  foreach chain $chains {
    lassign $chain index clock order
    set length [llength $order]
    puts $file "chain $index $clock $length [expr {$length % 2 ? "inverted" : "true"}]"
    foreach name $order {
      puts $file "  $name"
    }
  }
  close $file
}

# Order flops as a path that starts at the one nearest a cell and always takes the nearest next
proc nearest_path {start flops} {
  set order {}
  set current $start
  while {[llength $flops]} {
    set next [nearest $current $flops]
    lappend order $next
    set flops [lsearch -all -inline -not -exact $flops $next]
    set current $next
  }
  return $order
}

# The load pin on a net that leads to a scan input or port, directly or through buffers such
# as a hold buffer
proc path_pin {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $target} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL" && ([llength [$next getBTerms]] && $target in [$next getBTerms] ||
                              [path_pin $next $target] ne {})} {
        return $iterm
      }
    }
  }
  if {$target in [$net getBTerms]} {
    return $target
  }
  return {}
}

# Insert flops into a chain behind its flop nearest to them: the flop before feeds the first
# new SI, and the last new QN takes over the pin through which the flop before fed the next SI
# or scan_out, so that a hold buffer on that hop stays in it
proc insert_into_chain {chains index flops} {
  set block [ord::get_db_block]
  set position [lsearch -index 0 $chains $index]
  lassign [lindex $chains $position] index clock order
  set members [lmap name $order {chain_inst $name}]
  set anchor [nearest [lindex $flops 0] $members]
  set flops [nearest_path $anchor $flops]
  set at [lsearch -exact $members $anchor]
  set previous [[$anchor findITerm QN] getNet]
  if {$at == [llength $members] - 1} {
    set target [$block findBTerm "scan_out\[$index\]"]
  } else {
    set target [[lindex $members [expr {$at + 1}]] findITerm SI]
  }
  set pin [path_pin $previous $target]
  if {$pin eq {}} {
    error "scan: no path from [plain_name $anchor] to the next scan input of chain $index"
  }
  dict set ::eco_nets [$previous getName] 1
  $pin disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $pin connect $previous
  set names [lmap flop $flops {plain_name $flop}]
  lset chains $position 2 [linsert $order [expr {$at + 1}] {*}$names]
  puts "scan: [llength $flops] flops into chain $index behind [plain_name $anchor], [llength [lindex $chains $position 2]] flops"
  return $chains
}

# A chain report names a register as the netlist does; the database may escape its brackets
proc chain_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "scan: no register $name"
}

# Take the wires off the nets that lost a load or a driver, so that the incremental global
# route takes them up with the nets of the new cells
proc unroute_patched_nets {} {
  set count 0
  foreach name [dict keys $::eco_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "patch: wires taken off $count nets that lost a load or a driver"
}

# Where the new cells of each unit went: count, threshold voltages, box, and the start
# layout's use of the rows in that box
proc report_new_cells {cells} {
  set block [ord::get_db_block]
  foreach inst $cells {
    dict lappend groups [unit_of [$inst getName]] $inst
  }
  dict for {unit members} $groups {
    set xs {}
    set ys {}
    set flavours [dict create]
    foreach inst $members {
      lassign [cell_centre $inst] x y
      lappend xs $x
      lappend ys $y
      regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
      dict incr flavours $flavour
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $box x0 y0 x1 y1
    set used 0
    foreach inst [$block getInsts] {
      if {[dict exists $::cells_before [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        set cell [$inst getBBox]
        set width [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
        set height [expr {min([$cell yMax], $y1) - max([$cell yMin], $y0)}]
        if {$width > 0 && $height > 0} {
          set used [expr {$used + double($width) * $height}]
        }
      }
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "placed: %-10s %4d cells (%s), box %.1f %.1f %.1f %.1f um, start cells use %.0f%% of it" \
            $unit [llength $members] $flavours [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] \
            [expr {$area > 0 ? 100.0 * $used / $area : 0}]]
  }
}
