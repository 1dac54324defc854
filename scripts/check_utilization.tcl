# Utilization of a placed or routed layout

set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)
set utilization_target 54.0

proc verdict {passed text} {
  puts "utilization: [expr {$passed ? "PASS" : "FAIL"}] $text"
  exit [expr {$passed ? 0 : 1}]
}

# Read the technology, the cells and the layout
foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeregfile_128x64] {
  read_lef $platform_dir/lef/$lef.lef
}
if {![file exists $def_file]} {
  verdict 0 "no layout at $def_file"
}
if {[catch {read_def $def_file} message]} {
  verdict 0 "could not read $def_file: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "utilization: reading $def_file"

# Sum the cells, taps and macros; fill and decap are not counted
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr counted
}
puts [format "utilization: %d instances, cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  $counted $cell_area $tap_area $macro_area]

# Measure the core from its rows, as the floorplan defines it
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
if {[llength [$block getRows]] == 0 || $core_area <= 0.0} {
  verdict 0 "no core rows in $def_file, so there is no core area to divide by"
}
if {$counted == 0} {
  verdict 0 "no instances in $def_file"
}
puts [format "utilization: core %.3f x %.3f um, %.1f um2" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]

set percent [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
verdict 1 [format "%.1f%% of the core (starting target %.0f%%)" $percent $utilization_target]
