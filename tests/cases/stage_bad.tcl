# Damaged grid stage for the stage check

source flow/common.tcl
load_stage pdn
set block [ord::get_db_block]

# Cut one cell off its supply
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "damaged: [$inst getName]/VDD disconnected"
    break
  }
}

# Free one macro and move it out of the core
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrigin 0 0
    puts "damaged: [$inst getName] moved to the die corner"
    break
  }
}

# Add an output with no delay
set register [lindex [get_cells -hierarchical *u_input.s_valid*] 0]
set net [[[ord::get_db_block] findInst [get_full_name $register]] findITerm QN]
set port [odb::dbBTerm_create [$net getNet] stray_out]
$port setIoType OUTPUT
puts "damaged: stray_out added without a delay"

write_db $::env(DAMAGED_DIR)/pdn.odb
