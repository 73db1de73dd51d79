name,figure,value
abacus_rtr,bench_cycles,4454
abacus_rtr,bench_eject_busy_contested_pct,100
abacus_rtr,bench_eject_busy_mixed_pct,100
abacus_rtr,bench_eject_busy_short_pct,100
abacus_rtr,bench_eject_longest_run_packets,6
abacus_rtr,bench_eject_starve_wait_cycles,56
abacus_rtr,bench_header_latency_cycles,7
abacus_rtr,bench_longest_run_packets,4
abacus_rtr,bench_output_busy_min_pct,99.97
abacus_rtr,bench_starve_wait_cycles,52
abacus_rtr,cell_area_um2,12450.7
abacus_rtr,core_area_um2,60325.1
abacus_rtr,die_area_um2,62658
abacus_rtr,excepted_endpoints,352
abacus_rtr,exceptions,14
abacus_rtr,hold_slack_ns,0.013917
abacus_rtr,max_delays_ns,11.176
abacus_rtr,period_ns,1.176
abacus_rtr,power_mw,68.723
abacus_rtr,setup_slack_ns,0.157257
abacus_rtr,synth_cells,51555
abacus_rtr,timed_endpoints,80740
abacus_rtr,wire_length_um,762321
abacus_rtr_1g,bench_cycles,6018
abacus_rtr_1g,bench_eject_busy_contested_pct,100
abacus_rtr_1g,bench_eject_busy_mixed_pct,100
abacus_rtr_1g,bench_eject_busy_short_pct,100
abacus_rtr_1g,bench_eject_longest_run_packets,6
abacus_rtr_1g,bench_eject_starve_wait_cycles,54
abacus_rtr_1g,bench_header_latency_cycles,7
abacus_rtr_1g,bench_longest_run_packets,4
abacus_rtr_1g,bench_output_busy_min_pct,99.97
abacus_rtr_1g,bench_starve_wait_cycles,52
abacus_rtr_1g,cell_area_um2,12820.2
abacus_rtr_1g,core_area_um2,60325.1
abacus_rtr_1g,die_area_um2,62658
abacus_rtr_1g,excepted_endpoints,352
abacus_rtr_1g,exceptions,14
abacus_rtr_1g,hold_slack_ns,0.013594
abacus_rtr_1g,max_delays_ns,11
abacus_rtr_1g,period_ns,1
abacus_rtr_1g,power_mw,76.4523
abacus_rtr_1g,setup_slack_ns,0.055147
abacus_rtr_1g,synth_cells,53969
abacus_rtr_1g,timed_endpoints,81988
abacus_rtr_1g,wire_length_um,773299
abacus_rtr_restart,bench_cycles,4956
abacus_rtr_restart,bench_eject_busy_contested_pct,100
abacus_rtr_restart,bench_eject_busy_mixed_pct,100
abacus_rtr_restart,bench_eject_busy_short_pct,100
abacus_rtr_restart,bench_eject_longest_run_packets,6
abacus_rtr_restart,bench_eject_starve_wait_cycles,64
abacus_rtr_restart,bench_header_latency_cycles,7
abacus_rtr_restart,bench_longest_run_packets,4
abacus_rtr_restart,bench_output_busy_min_pct,100
abacus_rtr_restart,bench_starve_wait_cycles,47
abacus_rtr_restart,cell_area_um2,12771.9
abacus_rtr_restart,core_area_um2,60325.1
abacus_rtr_restart,die_area_um2,62658
abacus_rtr_restart,excepted_endpoints,352
abacus_rtr_restart,exceptions,14
abacus_rtr_restart,hold_slack_ns,0.005735
abacus_rtr_restart,max_delays_ns,11.176
abacus_rtr_restart,period_ns,1.176
abacus_rtr_restart,power_mw,67.8288
abacus_rtr_restart,setup_slack_ns,0.067715
abacus_rtr_restart,synth_cells,52420
abacus_rtr_restart,timed_endpoints,81984
abacus_rtr_restart,wire_length_um,815145
