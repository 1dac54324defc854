# Placed netlist with one wrong gate for the equivalence check

source flow/common.tcl
load_stage detail_place
set block [ord::get_db_block]

# Put an inverter before the data pin of lane 0's first rise code register, which drives
# only its frame output and the next scan input. A changed gate deeper in the logic can
# sit where the change never shows, or spread over so many registers that the check finds
# no relation between them: an AND of the level selector turned into an OR or a NAND fell
# on the saturation mark in release 5.0's netlist, and the check gave no verdict in 11
# minutes.
set flop {}
foreach inst [$block getInsts] {
  if {[string match {g_lane\[0\].u_edge.rise_code\[0\]*} [plain_name $inst]]} {
    set flop $inst
  }
}
if {$flop eq {}} {
  error "no rise code register of lane 0"
}
set data_pin [$flop findITerm D]
set data_net [$data_pin getNet]
set inverted_net [odb::dbNet_create $block damaged_data]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] damaged_inverter]
$data_pin disconnect
$data_pin connect $inverted_net
[$inverter findITerm A] connect $data_net
[$inverter findITerm Y] connect $inverted_net
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
puts "damaged: [plain_name $flop] takes its data through [$inverter getName]"

write_db $::env(DAMAGED_DIR)/detail_place.odb
