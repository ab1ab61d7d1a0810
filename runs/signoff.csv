name,figure,value
instruction_window,bench_dispatch_per_cycle,4
instruction_window,bench_issue_per_cycle,6
instruction_window,bench_queued_issue_cycles,46
instruction_window,bench_ready_issue_cycles,6
instruction_window,bench_retire_per_cycle,4
instruction_window,cell_area_um2,5387.76
instruction_window,core_area_um2,61623
instruction_window,die_area_um2,62214.8
instruction_window,excepted_endpoints,642
instruction_window,exceptions,20
instruction_window,hold_slack_ns,0.015992
instruction_window,max_delays_ns,11.176
instruction_window,period_ns,1.176
instruction_window,power_mw,197.927
instruction_window,setup_slack_ns,0.109884
instruction_window,synth_cells,20347
instruction_window,timed_endpoints,24316
instruction_window,wire_length_um,562624
instruction_window_900,bench_dispatch_per_cycle,4
instruction_window_900,bench_issue_per_cycle,6
instruction_window_900,bench_queued_issue_cycles,46
instruction_window_900,bench_ready_issue_cycles,6
instruction_window_900,bench_retire_per_cycle,4
instruction_window_900,cell_area_um2,5387.76
instruction_window_900,core_area_um2,61623
instruction_window_900,die_area_um2,62214.8
instruction_window_900,excepted_endpoints,642
instruction_window_900,exceptions,20
instruction_window_900,hold_slack_ns,0.015992
instruction_window_900,max_delays_ns,11.111
instruction_window_900,period_ns,1.111
instruction_window_900,power_mw,209.351
instruction_window_900,setup_slack_ns,0.044884
instruction_window_900,synth_cells,20347
instruction_window_900,timed_endpoints,24316
instruction_window_900,wire_length_um,562624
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
instruction_window_metal,bench_dispatch_per_cycle,4
instruction_window_metal,bench_issue_per_cycle,6
instruction_window_metal,bench_queued_issue_cycles,46
instruction_window_metal,bench_ready_issue_cycles,6
instruction_window_metal,bench_retire_per_cycle,4
instruction_window_metal,cell_area_um2,5387.76
instruction_window_metal,core_area_um2,61623
instruction_window_metal,die_area_um2,62214.8
instruction_window_metal,excepted_endpoints,642
instruction_window_metal,exceptions,20
instruction_window_metal,hold_slack_ns,0.015992
instruction_window_metal,max_delays_ns,11.111
instruction_window_metal,period_ns,1.111
instruction_window_metal,power_mw,209.351
instruction_window_metal,setup_slack_ns,0.044884
instruction_window_metal,synth_cells,20347
instruction_window_metal,timed_endpoints,24316
instruction_window_metal,wire_length_um,562626
scheduler_queue,bench_dispatch_per_cycle,4
scheduler_queue,bench_issue_per_cycle,6
scheduler_queue,bench_queued_issue_cycles,46
scheduler_queue,bench_ready_issue_cycles,6
scheduler_queue,bench_retire_per_cycle,4
scheduler_queue,cell_area_um2,2977.67
scheduler_queue,core_area_um2,6458.36
scheduler_queue,die_area_um2,6648.48
scheduler_queue,excepted_endpoints,0
scheduler_queue,exceptions,4
scheduler_queue,hold_slack_ns,0.010658
scheduler_queue,period_ns,1.176
scheduler_queue,power_mw,30.6407
scheduler_queue,setup_slack_ns,0.104177
scheduler_queue,synth_cells,16134
scheduler_queue,timed_endpoints,11144
scheduler_queue,wire_length_um,178161
scheduler_queue_900,bench_dispatch_per_cycle,4
scheduler_queue_900,bench_issue_per_cycle,6
scheduler_queue_900,bench_queued_issue_cycles,46
scheduler_queue_900,bench_ready_issue_cycles,6
scheduler_queue_900,bench_retire_per_cycle,4
scheduler_queue_900,cell_area_um2,2977.67
scheduler_queue_900,core_area_um2,6458.36
scheduler_queue_900,die_area_um2,6648.48
scheduler_queue_900,excepted_endpoints,0
scheduler_queue_900,exceptions,4
scheduler_queue_900,hold_slack_ns,0.010658
scheduler_queue_900,period_ns,1.111
scheduler_queue_900,power_mw,32.4098
scheduler_queue_900,setup_slack_ns,0.039177
scheduler_queue_900,synth_cells,16134
scheduler_queue_900,timed_endpoints,11144
scheduler_queue_900,wire_length_um,178161
