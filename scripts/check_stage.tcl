# Layout stage check

source flow/common.tcl
set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  puts "check: [expr {$passed ? "PASS" : "FAIL"}] $::stage $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc first_lines {lines} {
  set shown [join [lrange $lines 0 4] "; "]
  if {[llength $lines] > 5} {
    append shown "; and [expr {[llength $lines] - 5}] more"
  }
  return $shown
}

# Read the constraints, failing on any message
set read_failed [catch {with_output_to_variable sdc_messages { read_sdc $sdc_file }} read_error]
set messages [lsearch -all -inline -regexp [split $sdc_messages "\n"] {(?i)warning|error}]
if {$read_failed} {
  lappend messages $read_error
}
result constraints [expr {[llength $messages] == 0}] \
  [expr {[llength $messages] ? [first_lines $messages] : "$sdc_file read without a message"}]

# Look for unconstrained endpoints
source $platform_dir/setRC.tcl
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_report -> unconstrained
set endpoints {}
foreach line [lrange [split $setup_report "\n"] 1 end] {
  if {[string trim $line] ne ""} {
    lappend endpoints [string trim $line]
  }
}
result endpoints [expr {$unconstrained == 0}] \
  [expr {$unconstrained ? "$unconstrained unconstrained: [first_lines $endpoints]" : "every endpoint constrained"}]

# Macros placed, fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name at ($x, $y) is off the [to_um $grid] um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
result macros [expr {[llength $macros] == 10 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [first_lines $problems] : "[llength $macros] macros placed legally"}]

# Supply pins on supply nets, once the grid exists
if {$stage ne "floorplan"} {
  set problems {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getSigType] net [$net getName]"
      }
    }
  }
  result supplies [expr {$pins > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] of $pins: [first_lines $problems]" : "$pins supply pins connected"}]
}

puts "check: $stage [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
