# Supply strap helpers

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
