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

# Feed the rail ends beside each macro's halo from an M5 pair: the rows end there, so
# their M1 and M2 rails are otherwise fed from one side only, up to 4.3 um away
proc feed_rail_ends {macros halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [um 0.12]
  set offset(VDD) [um 0.36]
  set offset(VSS) [um 0.552]
  foreach net {VDD VSS} {
    set rails($net) [straps_of $net M2]
    set straps($net) [straps_of $net M6]
  }
  set others [concat [straps_of VDD M5] [straps_of VSS M5]]
  set added 0
  foreach inst $macros {
    set box [$inst getBBox]
    set y_low [expr {max([$core yMin], [$box yMin] - $halo)}]
    set y_high [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach side {-1 1} {
      set edge [expr {$side < 0 ? [$box xMin] - $halo : [$box xMax] + $halo}]
      if {$edge - [um 1.0] < [$core xMin] || $edge + [um 1.0] > [$core xMax]} {
        continue
      }

      # Skip a side that a grid strap already feeds
      set fed 0
      foreach strap $others {
        set distance [expr {$side * ([lindex $strap 0] - $edge)}]
        if {$distance > 0 && $distance < [um 1.2] && [lindex $strap 1] < $y_high && [lindex $strap 2] > $y_low} {
          set fed 1
        }
      }
      if {$fed} {
        continue
      }

      # Lay the pair and stack vias to the rails and the M6 straps of each net
      foreach net {VDD VSS} {
        set x [expr {$edge + $side * $offset($net)}]
        add_strap $net M5 vertical $x $y_low $y_high $width
        foreach rail $rails($net) {
          lassign $rail y x_low x_high
          if {$y < $y_low || $y > $y_high || $x - $width / 2 < $x_low || $x + $width / 2 > $x_high} {
            continue
          }
          add_via $net VIA23_1_3_36_36 $x $y
          add_via $net VIA34_1_2_58_52 $x $y
          add_via $net VIA45_1_2_58_58 $x $y

          # Cover both vias' M3 pads with one rectangle, as the grid's own stacks have, since
          # M3 takes rectangles only
          odb::dbSBox_create [supply_wire $net] [[ord::get_db_tech] findLayer M3] \
            [expr {$x - [um 0.045]}] [expr {$y - [um 0.017]}] [expr {$x + [um 0.045]}] [expr {$y + [um 0.017]}] DRCFILL
        }
        join_crossings $net [list [list $x $y_low $y_high $width]] $straps($net) via5_6_120_288_1_2_58_322
        incr added
      }
    }
  }
  return $added
}
