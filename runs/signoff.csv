name,figure,value
acn,bench_latency_cycles,9
acn,bench_notifications_per_cycle,1
acn,bench_updates_per_cycle,4
acn,cell_area_um2,8742.58
acn,core_area_um2,25524.6
acn,die_area_um2,25880.8
acn,excepted_endpoints,0
acn,exceptions,2
acn,hold_slack_ns,0.0036
acn,period_ns,1
acn,power_mw,169.088
acn,setup_slack_ns,0.037533
acn,synth_cells,47528
acn,timed_endpoints,48694
acn,wire_length_um,445453
