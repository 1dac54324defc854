# Hand-off netlist, parasitics and constraints read back

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set result_path $::env(RESULT)
set failures 0
set results {}

proc result {passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $text"
  puts "readback: $line"
  lappend ::results $line
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  set file [open $::result_path w]
  puts $file [join $::results "\n"]
  close $file
  exit [expr {$::failures > 0}]
}

# Message lines of a command, blank lines left out. An error is raised again once the
# output is restored, with the tool's own error line where it printed one.
proc messages_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    set printed [lsearch -all -inline -regexp [split $text "\n"] {ERROR|Error}]
    error [expr {[llength $printed] ? [lindex $printed end] : $error}]
  }
  return [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
}

proc first_lines {lines} {
  set shown [join [lrange $lines 0 2] "; "]
  if {[llength $lines] > 3} {
    append shown "; and [expr {[llength $lines] - 3}] more"
  }
  return $shown
}

# Read a step's views, failing on any message that is not allowed
proc read_step {name command {allowed {}}} {
  if {[catch {messages_of $command} messages]} {
    result 0 "$name: unreadable, [lindex [split $messages "\n"] 0]"
    finish
  }
  set unexpected {}
  foreach line $messages {
    if {$allowed eq "" || ![regexp $allowed $line]} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    result 0 "$name: [first_lines $unexpected]"
    finish
  }
  return $messages
}

# Read the kit's cells at this corner; their own warnings are the kit's
foreach library $::env(LIBERTY) {
  if {[catch {messages_of [list read_liberty $library]} error]} {
    result 0 "liberty: $error"
    finish
  }
}
puts "readback: read [llength $::env(LIBERTY)] Liberty files for $corner"

# Read and link the netlist. Fill, decap and tap cells have no timing view and are the
# only black boxes allowed.
set physical {^Warning 198: .* module (DECAP|FILLER|TAPCELL)\S* not found\. Creating black box for \S+\.$}
read_step netlist [list read_verilog $views/piedmont.v]
set messages [read_step link [list link_design piedmont] $physical]
result 1 "netlist: linked, [llength $messages] fill, decap and tap masters as black boxes"

# The constraints must stand alone: no file of the flow or of the sign-off is sourced
set file [open $views/piedmont_$mode.sdc]
set sourced [lsearch -all -inline -regexp [split [read $file] "\n"] {^\s*source\s}]
close $file
result [expr {[llength $sourced] == 0}] \
  "constraints: [expr {[llength $sourced] ? "source [first_lines $sourced]" : "no file sourced"}]"

# Read the parasitics and the constraints
read_step parasitics [list read_spef $views/piedmont_$corner.spef]
read_step constraints [list read_sdc $views/piedmont_$mode.sdc]

# Every driver with a load must have its parasitics. Unread outputs (adder carries, a
# spare inverter) have no net in the extraction.
set unannotated 0
foreach line [messages_of {report_parasitic_annotation -report_unannotated}] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
    incr unannotated
  }
}
result [expr {$unannotated == 0}] "parasitics: loaded nets without parasitics: $unannotated"

# In shift mode scan_mode is left free so that the clock gates pass the clock, and their
# test enables are then the only unconstrained endpoints
set endpoints {}
set listing 0
foreach line [messages_of {check_setup -verbose -unconstrained_endpoints}] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } else {
    set listing 0
  }
}
set unexpected {}
foreach name $endpoints {
  set pin [get_pins $name]
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {$mode ne "shift" || [get_property $pin lib_pin_name] ne "SE" || ![string match */ICG* $cell]} {
    lappend unexpected $name
  }
}
if {[llength $unexpected]} {
  result 0 "constraints: [llength $endpoints] unconstrained endpoints, unexpected: [first_lines $unexpected]"
} elseif {[llength $endpoints]} {
  result 1 "constraints: [llength $endpoints] unconstrained endpoints, all test enables of clock gates"
} else {
  result 1 "constraints: every endpoint constrained"
}

# Worst setup and hold slack over every path group, and over the register and macro
# endpoints alone. The final report's register rows are the ones compared, because at the
# output ports OpenSTA and the layout tool take the output delay's reference pin differently
# (make report-reference-pin).
foreach {check side} {setup max hold min} {
  set worst {}
  set worst_registers {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set slack_ps [expr {[$path_end slack] * 1e12}]
    if {$worst eq {} || $slack_ps < $worst} {
      set worst $slack_ps
    }
    if {![get_property [$path_end pin] is_port] && ($worst_registers eq {} || $slack_ps < $worst_registers)} {
      set worst_registers $slack_ps
    }
  }
  if {$worst eq {} || $worst_registers eq {}} {
    result 0 "$check: no paths"
    continue
  }
  set worst_slack($check) $worst
  set worst_register_slack($check) $worst_registers
}

# Compare with the final layout's report, which gives setup at the slow corner and hold at
# the fast one. The make file gives the report with the inputs of a gate that carry one
# signal timed one by one, as OpenSTA times them.
if {[catch {open $::env(REFERENCE)} reference]} {
  result 0 "no final report: $reference"
  finish
}
set report [read $reference]
close $reference
set reported [dict create slow setup fast hold]
foreach check {setup hold} {
  if {![info exists worst_slack($check)]} {
    continue
  }
  set text [format "%s %.2f ps at register and macro endpoints (%.2f ps with the ports)" $check \
    $worst_register_slack($check) $worst_slack($check)]
  if {[dict get $reported $corner] ne $check} {
    result 1 "$text, not in the final report"
    continue
  }
  if {![regexp -line "^${check}_registers\\s+$corner\\s+(-?\[0-9.\]+)\\s" $report -> expected]} {
    result 0 "$text, no ${check}_registers row at $corner in $::env(REFERENCE)"
    continue
  }
  set difference [expr {abs($worst_register_slack($check) - $expected)}]
  result [expr {$difference <= 1.0}] [format "%s, final report %.1f ps, %.2f ps apart" $text $expected $difference]
}
finish
