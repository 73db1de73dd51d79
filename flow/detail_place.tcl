source flow/setup.tcl
load_stage stitch
read_timing

set_routing_layers -signal M2-M7 -clock M6-M7
set_placement_padding -masters $padded_cells -left 1 -right 1

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns
report_design_area

write_verilog -remove_cells {TAPCELL*} $build/placed.v
source flow/check_place.tcl

save_stage placed
