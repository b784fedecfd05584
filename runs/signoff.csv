name,figure,value
isq,bench_dependent_issue_gap_cycles,1
isq,bench_dispatch_per_cycle,4
isq,bench_issue_latency_cycles,6
isq,bench_issue_per_cycle,4
isq,cell_area_um2,8886.29
isq,core_area_um2,18662.4
isq,die_area_um2,19894.1
isq,hold_slack_ns,0.006764
isq,period_ns,1.25
isq,power_mw,120.987
isq,setup_slack_ns,0.068928
isq,synth_cells,49670
isq,wire_length_um,483820
