# Functional constraints with an exception that matches nothing

source constraints/piedmont_func.sdc
set_false_path -from [get_ports no_such_port]
