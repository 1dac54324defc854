# Detailed placement

source flow/common.tcl
load_stage scan_stitch
estimate_parasitics -placement

# Buffer the ports and every net over its slew, load or fanout limit; the scan enable is
# held by case analysis in the functional constraints, so it needs -case_ports to get its
# tree
buffer_ports
repair_design -case_ports

detailed_placement
improve_placement
check_placement -verbose
report_design_area

save_stage detail_place
