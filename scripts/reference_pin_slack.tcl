# Port slack of the hand-off views

set timer $::env(TIMER_NAME)
set corner $::env(CORNER)
set views $::env(VIEWS)
set sdc_path [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$views/piedmont_func.sdc"}]
set result_path $::env(RESULT)
file delete $result_path

# Read the kit, the netlist and the parasitics. The layout tool links the netlist
# against LEF masters, so its session reads the kit's LEF first.
if {[info exists ::env(KIT_LEF)]} {
  foreach lef $::env(KIT_LEF) {
    read_lef $lef
  }
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
puts "reference pin: $timer read [llength $::env(LIBERTY)] Liberty files for $corner"
read_verilog $views/piedmont.v
link_design piedmont
read_spef $views/piedmont_$corner.spef
read_sdc $sdc_path
puts "reference pin: $timer read $sdc_path"

# List the ports that carry a port delay
set file [open $sdc_path]
set delayed [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_(input|output)_delay\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction port]} {
    dict set delayed $port $direction
  }
}
close $file
puts "reference pin: $timer found [dict size $delayed] ports with a port delay"

# Time each port, worst path over every endpoint and clock
proc worst_slack {direction port side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side $option [get_ports $port] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "none" : [format %.3f $worst]}]
}

set lines {}
dict for {port direction} $delayed {
  lappend lines "$direction $port [worst_slack $direction $port max] [worst_slack $direction $port min]"
}

# Write the table only when every port is timed
set file [open $result_path.partial w]
puts $file [join $lines "\n"]
close $file
file rename -force $result_path.partial $result_path
puts "reference pin: $timer wrote [llength $lines] ports at $corner to $result_path"
