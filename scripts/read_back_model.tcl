# Hand-off abstract and timing model read back in an empty top

set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set work_dir $::env(WORK_DIR)
set table_path $::env(TABLE)
set result_path $::env(RESULT)
file mkdir $work_dir
set failures 0
set results {}

proc result {passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $::role $text"
  puts "readback: $line"
  lappend ::results $line
  if {!$passed} {
    incr ::failures
  }
}

proc format_slack {value} {
  return [expr {$value eq {} ? "none" : [format %.2f $value]}]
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

# Read a view, failing on an error or on any warning that is not allowed
proc read_step {name command {allowed {}}} {
  if {[catch {messages_of $command} messages]} {
    result 0 "$name: unreadable, [lindex [split $messages "\n"] 0]"
    finish
  }
  set unexpected {}
  foreach line $messages {
    if {[regexp {WARNING|ERROR} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    result 0 "$name: [join [lrange $unexpected 0 2] "; "]"
    finish
  }
}

# Ports of the hand-off netlist, bit by bit, with their directions
proc netlist_ports {path} {
  set file [open $path]
  set ports [dict create]
  set declarations {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);} $line -> direction high low name]} {
      lappend declarations [string trim $line]
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $file
  return [list $ports $declarations]
}

# The top's view of the port constraints: delays against the ideal clock at the block's
# pins, with the reference pins taken out. The model's copy also leaves out every command
# that names an object inside the block. Both leave out the outside drivers, because the
# model gives each pin a lumped capacitance where the netlist has the wire's resistance
# too, which moves the arrival on the widest input nets (scan_en) by a few ps.
proc port_constraints {source target inside} {
  set file [open $source]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set output [open $target w]
  set left_out 0
  foreach command [split $text "\n"] {
    if {[regexp {^\s*(#|current_design|set_driving_cell|$)} $command]} {
      continue
    }
    regsub -all {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
    if {!$inside && [regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]} {
      incr left_out
      continue
    }
    puts $output $command
  }
  close $output
  return $left_out
}

# Worst setup and hold slack of the paths from each input and to each output, by clock.
# Paths under a set_max_delay are left out: the model drops the bounds given with -to,
# and one with -ignore_clock_latency has no equal on a model whose arcs hold the latency.
proc port_table {} {
  set table [dict create]
  foreach {side check} {max setup min hold} {
    foreach port [all_inputs] {
      set ends [find_timing_paths -path_delay $side -from $port -group_path_count 1 -endpoint_path_count 1]
      add_path_ends table $ends [list $check input [get_name $port]]
    }
    foreach port [all_outputs] {
      set ends [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]
      add_path_ends table $ends [list $check output [get_name $port]]
    }
  }
  return $table
}

proc add_path_ends {table_name ends prefix} {
  upvar 1 $table_name table
  foreach path_end $ends {
    set clock [$path_end target_clk]
    if {[$path_end is_path_delay] || $clock eq "NULL"} {
      continue
    }
    set key [concat $prefix [list [get_name $clock]]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $table $key] || $slack < [dict get $table $key]} {
      dict set table $key $slack
    }
  }
}

lassign [netlist_ports $views/piedmont.v] ports declarations
if {[dict size $ports] == 0} {
  result 0 "netlist: no ports in $views/piedmont.v"
  finish
}

# Time the netlist under the top's view of the constraints
if {$role eq "netlist"} {
  foreach lef $::env(KIT_LEF) {
    read_step lef [list read_lef $lef]
  }
  foreach library $::env(LIBERTY) {
    read_step liberty [list read_liberty $library] .
  }
  read_step netlist [list read_verilog $views/piedmont.v]
  read_step link [list link_design piedmont] {ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\S* has no liberty cell}
  read_step parasitics [list read_spef $views/piedmont_$corner.spef]
  port_constraints $views/piedmont_$mode.sdc $work_dir/ports_netlist.sdc 1
  read_step constraints [list read_sdc $work_dir/ports_netlist.sdc]
  set table [port_table]
  set file [open $table_path w]
  dict for {key slack} $table {
    puts $file [format "%s %.3f" $key $slack]
  }
  close $file
  result [expr {[dict size $table] > 0}] "ports: [dict size $table] port paths timed"
  finish
}

# Read the abstract, the outside driver's cell and the model
read_step lef [list read_lef [lindex $::env(KIT_LEF) 0]]
read_step abstract [list read_lef $views/piedmont.lef]
read_step driver [list read_liberty $::env(DRIVER_LIBERTY)] .
read_step model [list read_liberty $views/piedmont_${mode}_$corner.lib]

# Compare the pins of the abstract, the model and the netlist
set master [[ord::get_db] findMaster piedmont]
if {$master eq "NULL"} {
  result 0 "abstract: no macro piedmont"
  finish
}
set lef_pins [dict create]
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}
set model_pins [dict create]
foreach pin [get_lib_pins piedmont_${mode}_$corner/piedmont/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
foreach {name view} [list abstract $lef_pins model $model_pins] {
  set differ {}
  foreach port [lsort -unique [concat [dict keys $ports] [dict keys $view]]] {
    set expected [expr {[dict exists $ports $port] ? [dict get $ports $port] : "none"}]
    set found [expr {[dict exists $view $port] ? [dict get $view $port] : "none"}]
    if {$expected ne $found} {
      lappend differ "$port ($found for $expected)"
    }
  }
  result [expr {[llength $differ] == 0}] \
    "$name: [dict size $view] signal pins[expr {[llength $differ] ? ", differ from the netlist: [join [lrange $differ 0 4] {, }]" : " as in the netlist"}]"
}
result [expr {[lsort $supplies] eq {VDD VSS}}] "abstract: supply pins [join [lsort $supplies] {, }]"

# Write a top that holds one piedmont, and link it
set top [open $work_dir/piedmont_top.v w]
set names [lsort -unique [lmap declaration $declarations {lindex [regexp -inline {(\S+);$} $declaration] 1}]]
puts $top "module piedmont_top ([join $names {, }]);"
foreach declaration $declarations {
  puts $top "  $declaration"
}
puts $top "  piedmont u_piedmont ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $top "endmodule"
close $top
read_step top [list read_verilog $work_dir/piedmont_top.v]
read_step link [list link_design piedmont_top] {ORD-2056}

# Time the model under the same port constraints. Its delay arcs carry no derate, so the
# top's derates apply to them as to any cell; its checks already hold the block's own.
set left_out [port_constraints $views/piedmont_$mode.sdc $work_dir/ports_model.sdc 0]
read_step constraints [list read_sdc $work_dir/ports_model.sdc]
set table [port_table]

# Compare with the netlist's table, port by port, and report each check, side and clock
set file [open $table_path]
set expected [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    result 0 "ports: unreadable line '$line' in $table_path"
    finish
  }
  dict set expected [lrange $line 0 3] [lindex $line 4]
}
close $file
if {[dict size $expected] == 0} {
  result 0 "ports: no port paths in $table_path"
}
set groups [dict create]
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $table]]] {
  lassign $key check direction port clock
  set group "$check $direction $clock"
  if {![dict exists $table $key]} {
    dict lappend groups $group [list $port missing]
  } elseif {![dict exists $expected $key]} {
    dict lappend groups $group [list $port extra]
  } else {
    set difference [expr {abs([dict get $table $key] - [dict get $expected $key])}]
    dict lappend groups $group [list $port $difference [dict get $table $key] [dict get $expected $key]]
  }
}
dict for {group entries} $groups {
  set largest 0.0
  set worst_model {}
  set worst_netlist {}
  set faults {}
  foreach entry $entries {
    lassign $entry port difference model netlist
    if {$difference eq "missing"} {
      lappend faults "$port not timed on the model"
      continue
    }
    if {$difference eq "extra"} {
      lappend faults "$port not timed on the netlist"
      continue
    }
    set largest [expr {max($largest, $difference)}]
    if {$worst_model eq {} || $model < $worst_model} {
      set worst_model $model
    }
    if {$worst_netlist eq {} || $netlist < $worst_netlist} {
      set worst_netlist $netlist
    }
    if {$difference > 1.0} {
      lappend faults [format "%s %.2f ps apart" $port $difference]
    }
  }
  set text [format "%s: %d ports, worst %s ps on the model and %s ps on the netlist, at most %.2f ps apart" \
    $group [llength $entries] [format_slack $worst_model] [format_slack $worst_netlist] $largest]
  if {[llength $faults]} {
    append text ", [join [lrange $faults 0 2] {, }][expr {[llength $faults] > 3 ? " and [expr {[llength $faults] - 3}] more" : ""}]"
  }
  result [expr {[llength $faults] == 0}] $text
}
puts "readback: $left_out constraints on objects inside the block left out at the top"
finish
