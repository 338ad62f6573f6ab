name,figure,value
acn,bench_latency_cycles,9
acn,bench_notifications_per_cycle,1
acn,bench_updates_per_cycle,4
acn,cell_area_um2,8833.86
acn,core_area_um2,24905.9
acn,die_area_um2,25257.9
acn,excepted_endpoints,0
acn,exceptions,2
acn,hold_slack_ns,0.008677
acn,period_ns,1
acn,power_mw,168.999
acn,setup_slack_ns,0.034324
acn,synth_cells,47528
acn,timed_endpoints,48694
acn,wire_length_um,437922
acn_eco,bench_latency_cycles,9
acn_eco,bench_notifications_per_cycle,1
acn_eco,bench_updates_per_cycle,4
acn_eco,cell_area_um2,8833.56
acn_eco,core_area_um2,24905.9
acn_eco,die_area_um2,25257.9
acn_eco,eco_cells_changed,169
acn_eco,excepted_endpoints,0
acn_eco,exceptions,2
acn_eco,hold_slack_ns,0.008677
acn_eco,period_ns,1
acn_eco,power_mw,169.049
acn_eco,setup_slack_ns,0.024304
acn_eco,synth_cells,47528
acn_eco,timed_endpoints,48694
acn_eco,wire_length_um,448052
