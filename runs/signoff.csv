name,figure,value
instruction_window,bench_dispatch_per_cycle,4
instruction_window,bench_issue_per_cycle,6
instruction_window,bench_queued_issue_cycles,46
instruction_window,bench_ready_issue_cycles,6
instruction_window,bench_retire_per_cycle,4
instruction_window,cell_area_um2,5427.9
instruction_window,core_area_um2,61623
instruction_window,die_area_um2,62214.8
instruction_window,excepted_endpoints,586
instruction_window,exceptions,20
instruction_window,hold_slack_ns,0.019344
instruction_window,max_delays_ns,11.176
instruction_window,period_ns,1.176
instruction_window,power_mw,196.986
instruction_window,setup_slack_ns,0.032856
instruction_window,synth_cells,21253
instruction_window,timed_endpoints,24313
instruction_window,wire_length_um,554960
instruction_window_eco,bench_dispatch_per_cycle,4
instruction_window_eco,bench_issue_per_cycle,6
instruction_window_eco,bench_queued_issue_cycles,46
instruction_window_eco,bench_ready_issue_cycles,6
instruction_window_eco,bench_retire_per_cycle,4
instruction_window_eco,cell_area_um2,5427.83
instruction_window_eco,core_area_um2,61623
instruction_window_eco,die_area_um2,62214.8
instruction_window_eco,excepted_endpoints,586
instruction_window_eco,exceptions,20
instruction_window_eco,hold_slack_ns,0.019344
instruction_window_eco,max_delays_ns,11.176
instruction_window_eco,period_ns,1.176
instruction_window_eco,power_mw,196.985
instruction_window_eco,setup_slack_ns,0.032856
instruction_window_eco,synth_cells,20381
instruction_window_eco,timed_endpoints,24313
instruction_window_eco,wire_length_um,554960
scheduler_queue,bench_dispatch_per_cycle,4
scheduler_queue,bench_issue_per_cycle,6
scheduler_queue,bench_queued_issue_cycles,46
scheduler_queue,bench_ready_issue_cycles,6
scheduler_queue,bench_retire_per_cycle,4
scheduler_queue,cell_area_um2,2910.27
scheduler_queue,core_area_um2,6458.36
scheduler_queue,die_area_um2,6648.48
scheduler_queue,excepted_endpoints,0
scheduler_queue,exceptions,4
scheduler_queue,hold_slack_ns,0.012468
scheduler_queue,period_ns,1.176
scheduler_queue,power_mw,30.5588
scheduler_queue,setup_slack_ns,0.038726
scheduler_queue,synth_cells,16253
scheduler_queue,timed_endpoints,11144
scheduler_queue,wire_length_um,175138
