source flow/corners.tcl
load_stage cts
read_clocked_timing

routing_settings

global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_timing global_routing
report_stage global_route_first

repair_with_scan_enable
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# repair moved cells, so the nets are routed again from scratch
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_timing global_routing
report_stage global_route

save_stage global_route
