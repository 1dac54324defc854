# Scan flop swap

source flow/common.tcl
load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master_name [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|SDF)} [$master getName]] && ![string match SDF* [$master getName]]} {
      lappend kept "[plain_name $inst] [$master getName]"
    }
    continue
  }

  # Note the connections, then put the scan twin in the flop's place under the same name
  set name [$inst getName]
  set region [$inst getRegion]
  set data [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set has_q [expr {[$master findMTerm QN] eq "NULL"}]
  set output [pin_net $inst [expr {$has_q ? "Q" : "QN"}]]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_en

  # A flop with Q gets an inverter behind QN, because every scan flop has QN only
  if {$has_q} {
    regexp {_ASAP7_75t_(\w+)$} $twin -> vt
    set inner [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inner
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    if {$region ne "NULL"} {
      $region addInst $inverter
    }
    set output $inner
    incr inverted
  } elseif {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $output
  } else {
    [$flop findITerm QN] connect $output
  }

  # Hold SI on the flop's own output until the chains are stitched
  [$flop findITerm SI] connect $output
  incr swapped
}
global_connect

puts "swapped $swapped flops to scan flops, $inverted of them with an inverter behind QN"
puts "left out [llength $kept] flops without a scan twin:"
foreach line $kept {
  puts "  $line"
}
set report [open $report_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "inverted $inverted"
foreach line $kept {
  puts $report "kept $line"
}
close $report

save_stage scan_swap
