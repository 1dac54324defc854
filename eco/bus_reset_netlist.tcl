# Bus reset response on the synthesized netlist

source flow/common.tcl
source eco/bus_reset_edit.tcl
read_libraries
read_verilog $::env(START_NETLIST)
link_design piedmont

# Apply the edit of the layout, so that the layout's netlist can be proved equal to this one
edit_bus_reset
write_verilog $netlist_file
puts "netlist: wrote $netlist_file with [llength [[ord::get_db_block] getInsts]] instances"
