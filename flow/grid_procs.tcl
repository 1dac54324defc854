# Supply ECO helpers

# Straps of a net on a layer, as {centre low high} in database units along and across
proc straps_of {net_name layer_name} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] \
          [expr {[$box xMax] - [$box xMin]}]]
      } else {
        lappend found [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] \
          [expr {[$box yMax] - [$box yMin]}]]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

proc supply_wire {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [lindex [$net getSWires] 0]
}

# Add a vertical or horizontal strap as a stripe of the net's first special wire
proc add_strap {net_name layer_name direction centre low high width} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {$width / 2}]
  if {$direction eq "vertical"} {
    odb::dbSBox_create [supply_wire $net_name] $layer [expr {$centre - $half}] $low \
      [expr {$centre + $half}] $high STRIPE
  } else {
    odb::dbSBox_create [supply_wire $net_name] $layer $low [expr {$centre - $half}] \
      $high [expr {$centre + $half}] STRIPE
  }
  incr ::added_straps($layer_name)
}

proc add_via {net_name via_name x y} {
  set via [[ord::get_db_block] findVia $via_name]
  if {$via eq "NULL"} {
    error "no via $via_name in the block"
  }
  odb::dbSBox_create [supply_wire $net_name] $via $x $y STRIPE
  incr ::added_vias($via_name)
}

# Vias at every crossing of a vertical and a horizontal strap of one net that lie on each
# other in full, except where a via of that kind already stands
proc join_crossings {net_name verticals horizontals via_name} {
  set existing [dict create]
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        lassign [$box getViaXY] x y
        dict set existing [list [[$box getBlockVia] getName] $x $y] 1
      }
    }
  }
  foreach vertical $verticals {
    lassign $vertical x y_low y_high x_width
    foreach horizontal $horizontals {
      lassign $horizontal y x_low x_high y_width
      if {$x - $x_width / 2 < $x_low || $x + $x_width / 2 > $x_high} {
        continue
      }
      if {$y - $y_width / 2 < $y_low || $y + $y_width / 2 > $y_high} {
        continue
      }
      if {[dict exists $existing [list $via_name $x $y]]} {
        continue
      }
      add_via $net_name $via_name $x $y
    }
  }
}

# Signal nets with a wire or via on a layer inside any of the boxes
proc nets_crossing {layer_name boxes} {
  set found [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getTopLayer] getName] ne $layer_name && [[$via getBottomLayer] getName] ne $layer_name} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      set hit 0
      foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {[$shape xMax] > $x_low && [$shape xMin] < $x_high && [$shape yMax] > $y_low && [$shape yMin] < $y_high} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set found [$net getName] $net
        break
      }
    }
  }
  return $found
}

# Length of signal wire on a layer
proc wire_length {layer_name} {
  set total 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
        incr total [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $total
}
