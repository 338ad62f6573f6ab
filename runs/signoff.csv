name,figure,value
acn,bench_latency_cycles,9
acn,bench_notifications_per_cycle,1
acn,bench_updates_per_cycle,4
acn,cell_area_um2,8842.67
acn,core_area_um2,24905.9
acn,die_area_um2,25257.9
acn,excepted_endpoints,0
acn,exceptions,2
acn,hold_slack_ns,0.011011
acn,period_ns,1
acn,power_mw,169.245
acn,setup_slack_ns,0.036913
acn,synth_cells,47750
acn,timed_endpoints,48914
acn,wire_length_um,457396
acn_1100,bench_latency_cycles,9
acn_1100,bench_notifications_per_cycle,1
acn_1100,bench_updates_per_cycle,4
acn_1100,cell_area_um2,8806.16
acn_1100,core_area_um2,24905.9
acn_1100,die_area_um2,25257.9
acn_1100,excepted_endpoints,0
acn_1100,exceptions,2
acn_1100,hold_slack_ns,0.012029
acn_1100,period_ns,0.909
acn_1100,power_mw,185.911
acn_1100,setup_slack_ns,0.029957
acn_1100,synth_cells,47649
acn_1100,timed_endpoints,48914
acn_1100,wire_length_um,463738
acn_1100_eco,bench_latency_cycles,9
acn_1100_eco,bench_notifications_per_cycle,1
acn_1100_eco,bench_updates_per_cycle,4
acn_1100_eco,cell_area_um2,8806.16
acn_1100_eco,core_area_um2,24905.9
acn_1100_eco,die_area_um2,25257.9
acn_1100_eco,eco_cells_changed,240
acn_1100_eco,excepted_endpoints,0
acn_1100_eco,exceptions,2
acn_1100_eco,hold_slack_ns,0.012029
acn_1100_eco,period_ns,0.909
acn_1100_eco,power_mw,185.97
acn_1100_eco,setup_slack_ns,0.018618
acn_1100_eco,synth_cells,47649
acn_1100_eco,timed_endpoints,48914
acn_1100_eco,wire_length_um,474672
acn_1100_eco_metal,bench_latency_cycles,9
acn_1100_eco_metal,bench_notifications_per_cycle,1
acn_1100_eco_metal,bench_updates_per_cycle,4
acn_1100_eco_metal,cell_area_um2,8806.16
acn_1100_eco_metal,core_area_um2,24905.9
acn_1100_eco_metal,die_area_um2,25257.9
acn_1100_eco_metal,excepted_endpoints,0
acn_1100_eco_metal,exceptions,2
acn_1100_eco_metal,hold_slack_ns,0.012029
acn_1100_eco_metal,period_ns,0.909
acn_1100_eco_metal,power_mw,185.971
acn_1100_eco_metal,setup_slack_ns,0.019488
acn_1100_eco_metal,synth_cells,47879
acn_1100_eco_metal,timed_endpoints,48922
acn_1100_eco_metal,wire_length_um,476023
acn_1100_metal,bench_latency_cycles,9
acn_1100_metal,bench_notifications_per_cycle,1
acn_1100_metal,bench_updates_per_cycle,4
acn_1100_metal,cell_area_um2,8806.16
acn_1100_metal,core_area_um2,24905.9
acn_1100_metal,die_area_um2,25257.9
acn_1100_metal,excepted_endpoints,0
acn_1100_metal,exceptions,2
acn_1100_metal,hold_slack_ns,0.012029
acn_1100_metal,period_ns,0.909
acn_1100_metal,power_mw,185.912
acn_1100_metal,setup_slack_ns,0.029953
acn_1100_metal,synth_cells,47879
acn_1100_metal,timed_endpoints,48922
acn_1100_metal,wire_length_um,465117
acn_compact,bench_latency_cycles,9
acn_compact,bench_notifications_per_cycle,1
acn_compact,bench_updates_per_cycle,4
acn_compact,cell_area_um2,8857.36
acn_compact,core_area_um2,21756.6
acn_compact,die_area_um2,22085.8
acn_compact,excepted_endpoints,0
acn_compact,exceptions,2
acn_compact,hold_slack_ns,0.011612
acn_compact,period_ns,1
acn_compact,power_mw,169.362
acn_compact,setup_slack_ns,0.046557
acn_compact,synth_cells,47750
acn_compact,timed_endpoints,48914
acn_compact,wire_length_um,431665
acn_compact_metal,bench_latency_cycles,9
acn_compact_metal,bench_notifications_per_cycle,1
acn_compact_metal,bench_updates_per_cycle,4
acn_compact_metal,cell_area_um2,8857.36
acn_compact_metal,core_area_um2,21756.6
acn_compact_metal,die_area_um2,22085.8
acn_compact_metal,excepted_endpoints,0
acn_compact_metal,exceptions,2
acn_compact_metal,hold_slack_ns,0.011612
acn_compact_metal,period_ns,1
acn_compact_metal,power_mw,169.363
acn_compact_metal,setup_slack_ns,0.046064
acn_compact_metal,synth_cells,47652
acn_compact_metal,timed_endpoints,48922
acn_compact_metal,wire_length_um,433030
acn_eco,bench_latency_cycles,9
acn_eco,bench_notifications_per_cycle,1
acn_eco,bench_updates_per_cycle,4
acn_eco,cell_area_um2,8842.67
acn_eco,core_area_um2,24905.9
acn_eco,die_area_um2,25257.9
acn_eco,eco_cells_changed,201
acn_eco,excepted_endpoints,0
acn_eco,exceptions,2
acn_eco,hold_slack_ns,0.009944
acn_eco,period_ns,1
acn_eco,power_mw,169.294
acn_eco,setup_slack_ns,0.030441
acn_eco,synth_cells,47750
acn_eco,timed_endpoints,48914
acn_eco,wire_length_um,468125
acn_eco_metal,bench_latency_cycles,9
acn_eco_metal,bench_notifications_per_cycle,1
acn_eco_metal,bench_updates_per_cycle,4
acn_eco_metal,cell_area_um2,8842.67
acn_eco_metal,core_area_um2,24905.9
acn_eco_metal,die_area_um2,25257.9
acn_eco_metal,excepted_endpoints,0
acn_eco_metal,exceptions,2
acn_eco_metal,hold_slack_ns,0.01049
acn_eco_metal,period_ns,1
acn_eco_metal,power_mw,169.295
acn_eco_metal,setup_slack_ns,0.029505
acn_eco_metal,synth_cells,47652
acn_eco_metal,timed_endpoints,48922
acn_eco_metal,wire_length_um,469592
acn_metal,bench_latency_cycles,9
acn_metal,bench_notifications_per_cycle,1
acn_metal,bench_updates_per_cycle,4
acn_metal,cell_area_um2,8842.67
acn_metal,core_area_um2,24905.9
acn_metal,die_area_um2,25257.9
acn_metal,excepted_endpoints,0
acn_metal,exceptions,2
acn_metal,hold_slack_ns,0.01046
acn_metal,period_ns,1
acn_metal,power_mw,169.246
acn_metal,setup_slack_ns,0.035788
acn_metal,synth_cells,47652
acn_metal,timed_endpoints,48922
acn_metal,wire_length_um,458873
