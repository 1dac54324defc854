# Detailed placement

source flow/common.tcl
load_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports and every net over its slew, load or fanout limit; the scan enable is
# held by case analysis in the functional constraints, so it needs -case_ports to get its
# tree
buffer_ports

# Repair slew and load with L buffers only. At 678.1 ps an R slew buffer on a lane's gain
# register took 60 ps of a multiplier path; the threshold measure after the tree takes
# every buffer that keeps its margin back to R.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
repair_design -case_ports
unset_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]

detailed_placement
improve_placement
check_placement -verbose
report_design_area

save_stage detail_place
