name,figure,value
isq,bench_dependent_issue_gap_cycles,1
isq,bench_dispatch_per_cycle,4
isq,bench_issue_latency_cycles,6
isq,bench_issue_per_cycle,4
isq,cell_area_um2,8920.13
isq,core_area_um2,18662.4
isq,die_area_um2,19894.1
isq,excepted_endpoints,5752
isq,exceptions,12
isq,hold_slack_ns,0.003414
isq,max_delays_ns,11.25
isq,period_ns,1.25
isq,power_mw,120.855
isq,setup_slack_ns,0.090151
isq,synth_cells,49999
isq,timed_endpoints,43758
isq,wire_length_um,482908
isq_eco,bench_dependent_issue_gap_cycles,1
isq_eco,bench_dispatch_per_cycle,4
isq_eco,bench_issue_latency_cycles,6
isq_eco,bench_issue_per_cycle,4
isq_eco,cell_area_um2,8903.09
isq_eco,core_area_um2,18662.4
isq_eco,die_area_um2,19894.1
isq_eco,eco_changed_pct,0.649911
isq_eco,excepted_endpoints,5752
isq_eco,exceptions,12
isq_eco,hold_slack_ns,0.004518
isq_eco,max_delays_ns,11.25
isq_eco,period_ns,1.25
isq_eco,power_mw,121.148
isq_eco,setup_slack_ns,0.067258
isq_eco,synth_cells,49999
isq_eco,timed_endpoints,43758
isq_eco,wire_length_um,483038
isq_leakage,bench_dependent_issue_gap_cycles,1
isq_leakage,bench_dispatch_per_cycle,4
isq_leakage,bench_issue_latency_cycles,6
isq_leakage,bench_issue_per_cycle,4
isq_leakage,cell_area_um2,8903.09
isq_leakage,core_area_um2,18662.4
isq_leakage,die_area_um2,19894.1
isq_leakage,excepted_endpoints,5752
isq_leakage,exceptions,12
isq_leakage,hold_slack_ns,0.005193
isq_leakage,max_delays_ns,11.25
isq_leakage,period_ns,1.25
isq_leakage,power_mw,120.863
isq_leakage,setup_slack_ns,0.060782
isq_leakage,synth_cells,49999
isq_leakage,timed_endpoints,43758
isq_leakage,wire_length_um,483038
