# Global placement

source flow/common.tcl
load_stage scan_swap
set block [ord::get_db_block]

# Signals and clocks stay on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Take out the buffers that synthesis chose without places; repair puts back what the placed
# wires need
remove_buffers

global_placement -density 0.55 -random_seed 1

# Release the regions: the placer closes a region that holds cells to every other cell, so
# repair and clock buffers would find no rows
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Go on from the guided places with timing, which sizes and buffers the high-fanout nets of
# the multipliers
global_placement -timing_driven -incremental -density 0.55 -random_seed 1
report_design_area

save_stage global_place
