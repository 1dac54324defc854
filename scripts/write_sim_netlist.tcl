# Simulation netlist of a layout

set_thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF)
set netlist_file $::env(NETLIST_OUT)

# Read the technology, the cells and the layout
foreach lef [list asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
    asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeregfile_128x64] {
  read_lef $platform_dir/lef/$lef.lef
}
if {![file exists $def_file]} {
  puts "netlist: FAIL no layout at $def_file"
  exit 1
}
read_def $def_file
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in $def_file"

# Leave out the cells without logic
file mkdir [file dirname $netlist_file]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist_file
puts "netlist: wrote $netlist_file"
