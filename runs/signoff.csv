name,figure,value
cluster,bench_bank_hit_cycles,7
cluster,bench_lb_hit_cycles,3
cluster,bench_peak_from_ns,2188.71
cluster,bench_peak_to_ns,2655.19
cluster,bench_sustained_ipc,1
cluster,cell_area_um2,7718.24
cluster,core_area_um2,21924.6
cluster,die_area_um2,22569.4
cluster,excepted_endpoints,0
cluster,exceptions,2
cluster,hold_slack_ns,0.007913
cluster,period_ns,0.833
cluster,power_mw,21.8514
cluster,setup_slack_ns,0.017697
cluster,synth_cells,34194
cluster,timed_endpoints,50000
cluster,wire_length_um,358386
yamuna_ic,bench_bank_hit_cycles,7
yamuna_ic,bench_lb_hit_cycles,3
yamuna_ic,bench_peak_from_ns,2188.71
yamuna_ic,bench_peak_to_ns,2655.19
yamuna_ic,bench_sustained_ipc,1
yamuna_ic,cell_area_um2,6151.89
yamuna_ic,core_area_um2,172274
yamuna_ic,die_area_um2,174797
yamuna_ic,excepted_endpoints,258
yamuna_ic,exceptions,9
yamuna_ic,hold_slack_ns,0.008046
yamuna_ic,max_delays_ns,0.833
yamuna_ic,period_ns,0.833
yamuna_ic,power_mw,143.58
yamuna_ic,setup_slack_ns,0.011849
yamuna_ic,synth_cells,26207
yamuna_ic,timed_endpoints,61933
yamuna_ic,wire_length_um,460135
yamuna_ic_eco1,bench_bank_hit_cycles,7
yamuna_ic_eco1,bench_lb_hit_cycles,3
yamuna_ic_eco1,bench_sustained_ipc,1
yamuna_ic_eco1,cell_area_um2,6276.62
yamuna_ic_eco1,core_area_um2,172274
yamuna_ic_eco1,die_area_um2,174797
yamuna_ic_eco1,excepted_endpoints,258
yamuna_ic_eco1,exceptions,9
yamuna_ic_eco1,hold_slack_ns,0.009409
yamuna_ic_eco1,max_delays_ns,0.833
yamuna_ic_eco1,period_ns,0.833
yamuna_ic_eco1,power_mw,141.436
yamuna_ic_eco1,setup_slack_ns,0.012955
yamuna_ic_eco1,synth_cells,26715
yamuna_ic_eco1,timed_endpoints,61930
yamuna_ic_eco1,wire_length_um,475027
yamuna_ic_eco2,bench_bank_hit_cycles,7
yamuna_ic_eco2,bench_lb_hit_cycles,3
yamuna_ic_eco2,bench_sustained_ipc,1
yamuna_ic_eco2,cell_area_um2,6276.62
yamuna_ic_eco2,core_area_um2,172274
yamuna_ic_eco2,die_area_um2,174797
yamuna_ic_eco2,excepted_endpoints,258
yamuna_ic_eco2,exceptions,9
yamuna_ic_eco2,hold_slack_ns,0.009409
yamuna_ic_eco2,max_delays_ns,0.833
yamuna_ic_eco2,period_ns,0.833
yamuna_ic_eco2,power_mw,141.437
yamuna_ic_eco2,setup_slack_ns,0.012792
yamuna_ic_eco2,synth_cells,26666
yamuna_ic_eco2,timed_endpoints,61930
yamuna_ic_eco2,wire_length_um,475342
