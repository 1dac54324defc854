# Cell classes, regions and slack of a final layout

source flow/common.tcl
source flow/corners.tcl
source flow/clock_procs.tcl
source flow/power_procs.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : $report_dir}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/$stage.spef"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$report_dir/floorplan.txt"}]
foreach file [list $build_dir/$stage.odb $spef_file $floorplan_file] {
  if {![file exists $file]} {
    puts "classes: FAIL $file is missing"
    exit 1
  }
}
file mkdir $out_dir

# Time the functional mode on the extracted parasitics
load_corners $stage
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
set block [ord::get_db_block]
puts "classes: [find_clock_network scan_clk] cells on the clock network"

# Read the regions of the floorplan
set regions {}
set region_file [open $floorplan_file]
while {[gets $region_file line] >= 0} {
  if {[lindex $line 0] eq "region"} {
    lappend regions [lrange $line 1 end]
  }
}
close $region_file
if {$regions eq {}} {
  puts "classes: FAIL no region in $floorplan_file"
  exit 1
}

# A cell outside every box joins the nearest one
proc region_of {x y} {
  set best {}
  set best_distance {}
  foreach region $::regions {
    lassign $region name left bottom right top
    set dx [expr {max(0.0, max($left - $x, $x - $right))}]
    set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Loads on the output nets
proc fanout {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  return $count
}

# Write one row for each cell
puts "classes: writing $out_dir/cells.tsv"
set table [open $out_dir/cells.tsv w]
puts $table "instance\tmaster\tclass\tregion\tslack_ps\tfanout"
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  set box [$inst getBBox]
  set x [expr {([to_um [$box xMin]] + [to_um [$box xMax]]) / 2.0}]
  set y [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0}]
  set slack [expr {$class in {physical sram} ? "inf" : [cell_slack $inst]}]
  if {$slack ne "inf"} {
    set slack [format %.2f $slack]
  }
  puts $table "[plain_name $inst]\t[[$inst getMaster] getName]\t$class\t[region_of $x $y]\t$slack\t[fanout $inst]"
}
close $table

# Setup slack at SS and hold slack at FF of every endpoint, the worst of its path groups
proc endpoint_slacks {kind corner} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

puts "classes: writing $out_dir/endpoints.tsv"
set setup [endpoint_slacks max slow]
set hold [endpoint_slacks min fast]
set table [open $out_dir/endpoints.tsv w]
puts $table "endpoint\tsetup_ps\thold_ps"
foreach name [lsort [dict keys [dict merge $setup $hold]]] {
  set values {}
  foreach slacks [list $setup $hold] {
    lappend values [expr {[dict exists $slacks $name] ? [format %.2f [dict get $slacks $name]] : "inf"}]
  }
  puts $table "$name\t[join $values \t]"
}
close $table
puts "classes: done"
