name,figure,value
isq,bench_dependent_issue_gap_cycles,1
isq,bench_dispatch_per_cycle,4
isq,bench_issue_latency_cycles,6
isq,bench_issue_per_cycle,4
isq,cell_area_um2,8830.16
isq,core_area_um2,18662.4
isq,die_area_um2,19894.1
isq,excepted_endpoints,5752
isq,exceptions,12
isq,hold_slack_ns,0.006236
isq,max_delays_ns,11.25
isq,period_ns,1.25
isq,power_mw,120.748
isq,setup_slack_ns,0.088442
isq,synth_cells,49760
isq,timed_endpoints,43758
isq,wire_length_um,479495
isq_eco,bench_dependent_issue_gap_cycles,1
isq_eco,bench_dispatch_per_cycle,4
isq_eco,bench_issue_latency_cycles,6
isq_eco,bench_issue_per_cycle,4
isq_eco,cell_area_um2,8813.62
isq_eco,core_area_um2,18662.4
isq_eco,die_area_um2,19894.1
isq_eco,eco_changed_pct,0.629056
isq_eco,excepted_endpoints,5752
isq_eco,exceptions,12
isq_eco,hold_slack_ns,0.006304
isq_eco,max_delays_ns,11.25
isq_eco,period_ns,1.25
isq_eco,power_mw,121.039
isq_eco,setup_slack_ns,0.073764
isq_eco,synth_cells,49760
isq_eco,timed_endpoints,43758
isq_eco,wire_length_um,479592
isq_leakage,bench_dependent_issue_gap_cycles,1
isq_leakage,bench_dispatch_per_cycle,4
isq_leakage,bench_issue_latency_cycles,6
isq_leakage,bench_issue_per_cycle,4
isq_leakage,cell_area_um2,8813.62
isq_leakage,core_area_um2,18662.4
isq_leakage,die_area_um2,19894.1
isq_leakage,excepted_endpoints,5752
isq_leakage,exceptions,12
isq_leakage,hold_slack_ns,0.006194
isq_leakage,max_delays_ns,11.25
isq_leakage,period_ns,1.25
isq_leakage,power_mw,120.649
isq_leakage,setup_slack_ns,0.064758
isq_leakage,synth_cells,49760
isq_leakage,timed_endpoints,43758
isq_leakage,wire_length_um,479592
