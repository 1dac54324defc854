# Functional constraints with exceptions on two clock gate enables

source constraints/piedmont_func.sdc
set_multicycle_path 2 -setup -to [get_pins u_gate.u_gate_lane1.u_cell/ENA]
set_false_path -hold -to [get_pins u_gate.u_gate_level.u_cell/ENA]
