# Registers that reach no output

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "floorplan"}]
set out_file $::env(OUT_FILE)
set skipped_ports [expr {[info exists ::env(SKIP_PORTS)] ? $::env(SKIP_PORTS) : ""}]
set database $build_dir/$stage.odb
if {![file exists $database]} {
  puts "dead: FAIL $database is missing"
  exit 1
}
foreach lef $lef_files {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# Start from the output ports and every macro input
set queue {}
foreach bterm [$block getBTerms] {
  if {$skipped_ports ne "" && [regexp $skipped_ports [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
      incr macro_pins
    }
  }
}
puts "dead: [llength $queue] nets at output ports and $macro_pins macro inputs"

# Walk back through every cell to its inputs, scan inputs left out
set seen_net {}
set live {}
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    set name [$net getName]
    if {[dict exists $seen_net $name]} {
      continue
    }
    dict set seen_net $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $live [$inst getName]]} {
        continue
      }
      dict set live [$inst getName] 1
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if {[$input isInputSignal] && $pin ni {SI SE} && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set queue $next
}

# List the registers and logic off every such path
set table [open $out_file w]
puts $table "instance\tmaster\tkind"
set dead_registers 0
set dead_logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $live [$inst getName]]} {
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    set kind register
    incr dead_registers
  } else {
    set kind logic
    incr dead_logic
  }
  puts $table "[plain_name $inst]\t[$master getName]\t$kind"
}
close $table
puts "dead: $dead_registers registers and $dead_logic other cells of $stage reach no output port or macro input[expr {$skipped_ports eq "" ? "" : " but those matching $skipped_ports"}]"
