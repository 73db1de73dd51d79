name,figure,value
abacus_rtr,bench_cycles,4463
abacus_rtr,bench_eject_busy_mixed_pct,100
abacus_rtr,bench_eject_busy_short_pct,100
abacus_rtr,bench_header_latency_cycles,7
abacus_rtr,bench_longest_run_packets,4
abacus_rtr,bench_output_busy_min_pct,99.93
abacus_rtr,cell_area_um2,12029.9
abacus_rtr,core_area_um2,60325.1
abacus_rtr,die_area_um2,62658
abacus_rtr,excepted_endpoints,352
abacus_rtr,exceptions,14
abacus_rtr,hold_slack_ns,0.009378
abacus_rtr,max_delays_ns,11.176
abacus_rtr,period_ns,1.176
abacus_rtr,power_mw,68.0264
abacus_rtr,setup_slack_ns,0.125813
abacus_rtr,synth_cells,48994
abacus_rtr,timed_endpoints,79512
abacus_rtr,wire_length_um,729747
