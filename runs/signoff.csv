name,figure,value
jre_bank,bench_commit_latency_cycles,7
jre_bank,bench_cycles,65667
jre_bank,bench_random_records_per_kcycle,794
jre_bank,bench_seq_records_per_kcycle,1980
jre_bank,cell_area_um2,2304.11
jre_bank,core_area_um2,13927.3
jre_bank,die_area_um2,14496.7
jre_bank,excepted_endpoints,260
jre_bank,exceptions,8
jre_bank,hold_slack_ns,0.007228
jre_bank,max_delays_ns,11.25
jre_bank,period_ns,1.25
jre_bank,power_mw,29.9605
jre_bank,setup_slack_ns,0.129629
jre_bank,synth_cells,12924
jre_bank,timed_endpoints,15597
jre_bank,wire_length_um,141915
jre_top,bench_commit_latency_cycles,7
jre_top,bench_cycles,65667
jre_top,bench_random_records_per_kcycle,794
jre_top,bench_seq_records_per_kcycle,1980
jre_top,cell_area_um2,4394.75
jre_top,core_area_um2,147907
jre_top,die_area_um2,148787
jre_top,excepted_endpoints,3164
jre_top,exceptions,20
jre_top,hold_slack_ns,0.003957
jre_top,max_delays_ns,14.75
jre_top,period_ns,1.25
jre_top,power_mw,252.1
jre_top,setup_slack_ns,0.048099
jre_top,synth_cells,20210
jre_top,timed_endpoints,28064
jre_top,wire_length_um,494059
