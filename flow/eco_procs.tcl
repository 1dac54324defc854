# ECO helpers

# Note every cell's master and place, so that the nets of changed cells can be found later
proc note_cells {} {
  set ::cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Legalize only the new and resized cells, fill the rows again before routing, and reroute
# every net with a new, resized or moved cell on it
proc finish_eco {stage} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $::cells_before $name] ||
        [dict get $::cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "$stage: [dict size $touched] nets to reroute"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $::report_dir/${stage}_drc.rpt -verbose 1
    puts "router violations: [detailed_route_num_drvs]"
  }
}
