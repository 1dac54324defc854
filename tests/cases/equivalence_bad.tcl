# Placed netlist with one wrong gate for the equivalence check

source flow/common.tcl
load_stage detail_place
set block [ord::get_db_block]
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]

# Turn the first AND of the level selector that feeds a register's data pin into an OR.
# Deeper in the logic the first AND can sit where the change never shows, and the proof
# then runs out of time instead of finding the difference.
proc feeds_register {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R" && [string match "u_level.*" [plain_name $inst]] &&
      [feeds_register $inst]} {
    $inst swapMaster $or_master
    puts "damaged: [plain_name $inst] is now an OR"
    break
  }
}

write_db $::env(DAMAGED_DIR)/detail_place.odb
