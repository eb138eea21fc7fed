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
