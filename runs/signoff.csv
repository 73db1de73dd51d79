name,figure,value
abacus_rtr,bench_cycles,4454
abacus_rtr,bench_eject_busy_contested_pct,100
abacus_rtr,bench_eject_busy_mixed_pct,100
abacus_rtr,bench_eject_busy_short_pct,100
abacus_rtr,bench_eject_longest_run_packets,6
abacus_rtr,bench_eject_starve_wait_cycles,59
abacus_rtr,bench_header_latency_cycles,7
abacus_rtr,bench_longest_run_packets,4
abacus_rtr,bench_output_busy_min_pct,99.97
abacus_rtr,bench_starve_wait_cycles,52
abacus_rtr,cell_area_um2,12813.4
abacus_rtr,core_area_um2,60325.1
abacus_rtr,die_area_um2,62658
abacus_rtr,excepted_endpoints,352
abacus_rtr,exceptions,14
abacus_rtr,hold_slack_ns,0.011777
abacus_rtr,max_delays_ns,11.176
abacus_rtr,period_ns,1.176
abacus_rtr,power_mw,69.2159
abacus_rtr,setup_slack_ns,0.148684
abacus_rtr,synth_cells,54040
abacus_rtr,timed_endpoints,81884
abacus_rtr,wire_length_um,771192
abacus_rtr_1g_spares,bench_cycles,6018
abacus_rtr_1g_spares,bench_eject_busy_contested_pct,100
abacus_rtr_1g_spares,bench_eject_busy_mixed_pct,100
abacus_rtr_1g_spares,bench_eject_busy_short_pct,100
abacus_rtr_1g_spares,bench_eject_longest_run_packets,6
abacus_rtr_1g_spares,bench_eject_starve_wait_cycles,62
abacus_rtr_1g_spares,bench_header_latency_cycles,7
abacus_rtr_1g_spares,bench_longest_run_packets,4
abacus_rtr_1g_spares,bench_output_busy_min_pct,99.97
abacus_rtr_1g_spares,bench_starve_wait_cycles,52
abacus_rtr_1g_spares,cell_area_um2,13684.6
abacus_rtr_1g_spares,core_area_um2,60325.1
abacus_rtr_1g_spares,die_area_um2,62658
abacus_rtr_1g_spares,excepted_endpoints,352
abacus_rtr_1g_spares,exceptions,14
abacus_rtr_1g_spares,hold_slack_ns,0.012702
abacus_rtr_1g_spares,max_delays_ns,11
abacus_rtr_1g_spares,period_ns,1
abacus_rtr_1g_spares,power_mw,77.8512
abacus_rtr_1g_spares,setup_slack_ns,0.040008
abacus_rtr_1g_spares,synth_cells,56209
abacus_rtr_1g_spares,timed_endpoints,84092
abacus_rtr_1g_spares,wire_length_um,805890
