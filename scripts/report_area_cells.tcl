# Cells of one stage with their unit and area

source flow/common.tcl
set stage $::env(STAGE)
set out_file $::env(OUT_FILE)
set database $build_dir/$stage.odb
if {![file exists $database]} {
  puts "area: FAIL $database is missing"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Units by the floorplan's instance prefixes
set units {
  front   {u_input u_cordic}
  level   {u_level u_phase u_nco u_gate}
  ahb     {u_ahb u_dp_regs}
  tx_cap  {u_tx_capture}
  obs_cap {u_obs_capture}
  lane0   {g_lane[0].u_lane g_lane[0].u_edge}
  lane1   {g_lane[1].u_lane g_lane[1].u_edge}
  lane2   {g_lane[2].u_lane g_lane[2].u_edge}
  lane3   {g_lane[3].u_lane g_lane[3].u_edge}
}

proc is_boundary {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# Label named cells by path, then the logic in front of them by its nearest register
set queue {}
dict for {unit prefixes} $units {
  foreach prefix $prefixes {
    foreach inst [insts_under $prefix] {
      dict set unit_of $inst $unit
      lappend queue $inst
    }
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $unit_of $source] || [is_boundary [$source getMaster]]} {
          continue
        }
        dict set unit_of $source $unit
        lappend next $source
      }
    }
  }
  set queue $next
}

# Give cells that only feed others the unit of their driver
foreach inst [dict keys $unit_of] {
  lappend queue $inst
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal] || [dict exists $unit_of $sink] || [is_boundary [$sink getMaster]]} {
          continue
        }
        dict set unit_of $sink $unit
        lappend next $sink
      }
    }
  }
  set queue $next
}

# Count inputs that share one net with another input of the same cell
proc joined_inputs {inst} {
  set nets {}
  set joined 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $nets $name]} {
      incr joined
    }
    dict incr nets $name
  }
  return $joined
}

# Write one row a cell
puts "area: writing $out_file for $stage"
set table [open $out_file w]
puts $table "instance\tmaster\tunit\tarea_um2\ttwin_area_um2\tjoined_inputs"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set twin_area $area
  set twin [scan_master_name [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[to_um [$twin_master getWidth]] * [to_um [$twin_master getHeight]]}]
  }
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "other"}]
  puts $table [format "%s\t%s\t%s\t%.5f\t%.5f\t%d" [plain_name $inst] [$master getName] $unit \
    $area $twin_area [joined_inputs $inst]]
  incr count
}
close $table
puts "area: $count cells of $stage written"
