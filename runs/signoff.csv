name,figure,value
dmc_port,bench_cycles,7214
dmc_port,bench_dfi_data_beat_pct,84.8
dmc_port,bench_read_cmd_latency_cycles,6
dmc_port,bench_read_data_latency_cycles,5
dmc_port,bench_reserved_slots_lost,0
dmc_port,cell_area_um2,3567.13
dmc_port,core_area_um2,10581.3
dmc_port,die_area_um2,10789.2
dmc_port,excepted_endpoints,0
dmc_port,exceptions,4
dmc_port,hold_slack_ns,0.006294
dmc_port,period_ns,1.25
dmc_port,power_mw,63.8803
dmc_port,setup_slack_ns,0.005075
dmc_port,synth_cells,17711
dmc_port,timed_endpoints,22750
dmc_port,wire_length_um,195318
dmc_sched,bench_cycles,7214
dmc_sched,bench_dfi_data_beat_pct,84.8
dmc_sched,bench_read_cmd_latency_cycles,6
dmc_sched,bench_read_data_latency_cycles,5
dmc_sched,bench_reserved_slots_lost,0
dmc_sched,cell_area_um2,7481.13
dmc_sched,core_area_um2,14698.1
dmc_sched,die_area_um2,14942.1
dmc_sched,excepted_endpoints,0
dmc_sched,exceptions,4
dmc_sched,hold_slack_ns,0.007328
dmc_sched,period_ns,1.25
dmc_sched,power_mw,10.1865
dmc_sched,setup_slack_ns,0.005015
dmc_sched,synth_cells,58738
dmc_sched,timed_endpoints,20600
dmc_sched,wire_length_um,343075
dmc_top,bench_cycles,7214
dmc_top,bench_dfi_data_beat_pct,84.8
dmc_top,bench_read_cmd_latency_cycles,6
dmc_top,bench_read_data_latency_cycles,5
dmc_top,bench_reserved_slots_lost,0
dmc_top,cell_area_um2,3139.95
dmc_top,core_area_um2,103531
dmc_top,die_area_um2,104240
dmc_top,excepted_endpoints,450
dmc_top,exceptions,16
dmc_top,hold_slack_ns,0.009681
dmc_top,max_delays_ns,1.25
dmc_top,period_ns,1.25
dmc_top,power_mw,274.268
dmc_top,setup_slack_ns,-0.037862
dmc_top,synth_cells,10074
dmc_top,timed_endpoints,19250
dmc_top,wire_length_um,590305
