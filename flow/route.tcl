source flow/corners.tcl
load_stage global_route
read_clocked_timing

routing_settings
global_route -congestion_report_file $build/congestion_detail.rpt

detailed_route_clean
save_stage routed_first
