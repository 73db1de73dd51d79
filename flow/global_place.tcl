source flow/setup.tcl
load_stage scan
read_timing

set_routing_layers -signal M2-M7 -clock M6-M7
set_placement_padding -masters $padded_cells -left 1 -right 1

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
