name,figure,value
dmc_port,bench_aged_dropped_first_read_cycle,49742
dmc_port,bench_aged_hi_read_wait_cycles,186
dmc_port,bench_aged_hi_writes_before_read,2
dmc_port,bench_aged_read_gap_cycles,201
dmc_port,bench_aged_read_wait_cycles,664
dmc_port,bench_aged_return_cycle,49437
dmc_port,bench_aged_row_miss_wait_cycles,138
dmc_port,bench_aged_write_gap_cycles,257
dmc_port,bench_aged_write_wait_cycles,692
dmc_port,bench_cycles,9286
dmc_port,bench_dfi_data_beat_pct,88.1
dmc_port,bench_read_cmd_latency_cycles,6
dmc_port,bench_read_data_latency_cycles,5
dmc_port,bench_reserved_slots_lost,0
dmc_port,cell_area_um2,3595.81
dmc_port,core_area_um2,11011.2
dmc_port,die_area_um2,11226.6
dmc_port,excepted_endpoints,0
dmc_port,exceptions,4
dmc_port,hold_slack_ns,0.007677
dmc_port,period_ns,1.25
dmc_port,power_mw,63.6881
dmc_port,setup_slack_ns,0.005239
dmc_port,synth_cells,17824
dmc_port,timed_endpoints,22746
dmc_port,wire_length_um,194769
dmc_sched,bench_aged_dropped_first_read_cycle,49742
dmc_sched,bench_aged_hi_read_wait_cycles,186
dmc_sched,bench_aged_hi_writes_before_read,2
dmc_sched,bench_aged_read_gap_cycles,201
dmc_sched,bench_aged_read_wait_cycles,664
dmc_sched,bench_aged_return_cycle,49437
dmc_sched,bench_aged_row_miss_wait_cycles,138
dmc_sched,bench_aged_write_gap_cycles,257
dmc_sched,bench_aged_write_wait_cycles,692
dmc_sched,bench_cycles,9286
dmc_sched,bench_dfi_data_beat_pct,88.1
dmc_sched,bench_read_cmd_latency_cycles,6
dmc_sched,bench_read_data_latency_cycles,5
dmc_sched,bench_reserved_slots_lost,0
dmc_sched,cell_area_um2,8040.13
dmc_sched,core_area_um2,12859.5
dmc_sched,die_area_um2,13081.5
dmc_sched,excepted_endpoints,0
dmc_sched,exceptions,4
dmc_sched,hold_slack_ns,0.001324
dmc_sched,period_ns,1.25
dmc_sched,power_mw,8.52723
dmc_sched,setup_slack_ns,0.007458
dmc_sched,synth_cells,63757
dmc_sched,timed_endpoints,21884
dmc_sched,wire_length_um,423950
dmc_top,bench_aged_dropped_first_read_cycle,49742
dmc_top,bench_aged_hi_read_wait_cycles,186
dmc_top,bench_aged_hi_writes_before_read,2
dmc_top,bench_aged_read_gap_cycles,201
dmc_top,bench_aged_read_wait_cycles,664
dmc_top,bench_aged_return_cycle,49437
dmc_top,bench_aged_row_miss_wait_cycles,138
dmc_top,bench_aged_write_gap_cycles,257
dmc_top,bench_aged_write_wait_cycles,692
dmc_top,bench_cycles,9286
dmc_top,bench_dfi_data_beat_pct,88.1
dmc_top,bench_read_cmd_latency_cycles,6
dmc_top,bench_read_data_latency_cycles,5
dmc_top,bench_reserved_slots_lost,0
dmc_top,cell_area_um2,3127.31
dmc_top,core_area_um2,102235
dmc_top,die_area_um2,102945
dmc_top,excepted_endpoints,450
dmc_top,exceptions,16
dmc_top,hold_slack_ns,0.004462
dmc_top,max_delays_ns,1.25
dmc_top,period_ns,1.25
dmc_top,power_mw,270.845
dmc_top,setup_slack_ns,0.037794
dmc_top,synth_cells,10071
dmc_top,timed_endpoints,19246
dmc_top,wire_length_um,561591
