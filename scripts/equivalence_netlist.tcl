# Layout netlist for the equivalence check

source flow/common.tcl
read_libraries
read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]

# Drop the scan outputs, which the RTL ties low
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equivalence netlist: $removed scan outputs removed"

# Leave out the cells without logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "equivalence netlist: wrote $::env(NETLIST_OUT)"
