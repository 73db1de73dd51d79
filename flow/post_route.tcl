source flow/corners.tcl
load_stage routed_first

# repair on extracted wires, in a session of its own, because timing read in the routing session
# was up to 100 ps apart from that of the saved database
estimate_timing extraction
report_stage routed_first

routing_settings

repair_with_scan_enable
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# the router keeps the sound wires and mends those of the cells that repair added or moved
global_route -congestion_report_file $build/congestion_repair.rpt
detailed_route_clean routed_drc
save_stage routed
