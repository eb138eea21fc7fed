name,figure,value
cluster,bench_bank_hit_cycles,7
cluster,bench_lb_hit_cycles,3
cluster,bench_sustained_ipc,1
cluster,cell_area_um2,7902.48
cluster,core_area_um2,22755.1
cluster,die_area_um2,23411.5
cluster,excepted_endpoints,0
cluster,exceptions,2
cluster,hold_slack_ns,0.010872
cluster,period_ns,0.833
cluster,power_mw,20.922
cluster,setup_slack_ns,0.010763
cluster,synth_cells,34051
cluster,timed_endpoints,49960
cluster,wire_length_um,370686
yamuna_ic,bench_bank_hit_cycles,7
yamuna_ic,bench_lb_hit_cycles,3
yamuna_ic,bench_sustained_ipc,1
yamuna_ic,cell_area_um2,6199.78
yamuna_ic,core_area_um2,177632
yamuna_ic,die_area_um2,180167
yamuna_ic,excepted_endpoints,258
yamuna_ic,exceptions,9
yamuna_ic,hold_slack_ns,0.009344
yamuna_ic,max_delays_ns,0.833
yamuna_ic,period_ns,0.833
yamuna_ic,power_mw,141.98
yamuna_ic,setup_slack_ns,0.002408
yamuna_ic,synth_cells,26748
yamuna_ic,timed_endpoints,61930
yamuna_ic,wire_length_um,459886
