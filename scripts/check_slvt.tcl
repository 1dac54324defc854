# SLVT share of the standard cells

set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)
set limit_percent 28.0

proc verdict {passed text} {
  puts "slvt: [expr {$passed ? "PASS" : "FAIL"}] $text"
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
puts "slvt: reading $def_file"

# Count standard cells by threshold flavour; taps, fill and decap carry no logic
array set count {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown] > 0} {
  verdict 0 "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  verdict 0 "no standard cells in $def_file"
}
puts [format "slvt: %d standard cells: RVT %d, LVT %d, SLVT %d" $total $count(R) $count(L) $count(SL)]

set percent [expr {100.0 * $count(SL) / $total}]
verdict [expr {$percent <= $limit_percent}] \
  [format "%.1f%% of standard cells are SLVT (limit %.0f%%)" $percent $limit_percent]
