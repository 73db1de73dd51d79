source flow/corners.tcl
load_stage global_route
read_clocked_timing

set_routing_layers -signal M2-M7 -clock M6-M7
set_placement_padding -masters $padded_cells -left 1 -right 1
global_route -congestion_report_file $build/congestion_detail.rpt

detailed_route_clean
save_stage routed_first
