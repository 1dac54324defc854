# Placed netlist with one wrong gate for the equivalence check

source flow/common.tcl
load_stage detail_place
set block [ord::get_db_block]
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]

# Turn the first AND of the level selector into an OR
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R" && [string match "u_level.*" [plain_name $inst]]} {
    $inst swapMaster $or_master
    puts "damaged: [plain_name $inst] is now an OR"
    break
  }
}

write_db $::env(DAMAGED_DIR)/detail_place.odb
