name,figure,value
gyantse_rcw,bench_block_interval_cycles,8
gyantse_rcw,bench_cycles,18628
gyantse_rcw,bench_read_latency_cycles,4
gyantse_rcw,bench_write_latency_cycles,26
gyantse_rcw,cell_area_um2,607369
gyantse_rcw,core_area_um2,4.50914e+06
gyantse_rcw,die_area_um2,4.64141e+06
gyantse_rcw,excepted_endpoints,16
gyantse_rcw,exceptions,8
gyantse_rcw,hold_slack_ns,0.092458
gyantse_rcw,max_delays_ns,8.333
gyantse_rcw,period_ns,8.333
gyantse_rcw,power_mw,38.6495
gyantse_rcw,setup_slack_ns,0.882968
gyantse_rcw,synth_cells,21530
gyantse_rcw,timed_endpoints,25156
gyantse_rcw,wire_length_um,3.2296e+06
gyantse_rcw-eco,bench_block_interval_cycles,8
gyantse_rcw-eco,bench_cycles,18634
gyantse_rcw-eco,bench_read_latency_cycles,4
gyantse_rcw-eco,bench_write_latency_cycles,26
gyantse_rcw-eco,cell_area_um2,607369
gyantse_rcw-eco,core_area_um2,4.50914e+06
gyantse_rcw-eco,die_area_um2,4.64141e+06
gyantse_rcw-eco,excepted_endpoints,16
gyantse_rcw-eco,exceptions,8
gyantse_rcw-eco,hold_slack_ns,0.092458
gyantse_rcw-eco,max_delays_ns,8.333
gyantse_rcw-eco,period_ns,8.333
gyantse_rcw-eco,power_mw,38.6427
gyantse_rcw-eco,setup_slack_ns,0.882968
gyantse_rcw-eco,synth_cells,21490
gyantse_rcw-eco,timed_endpoints,25160
gyantse_rcw-eco,wire_length_um,3.2301e+06
gyantse_rcw_150,bench_block_interval_cycles,8
gyantse_rcw_150,bench_cycles,18634
gyantse_rcw_150,bench_mbist_end_ns,278526
gyantse_rcw_150,bench_mbist_start_ns,5364
gyantse_rcw_150,bench_read_latency_cycles,4
gyantse_rcw_150,bench_write_latency_cycles,26
gyantse_rcw_150,cell_area_um2,671611
gyantse_rcw_150,core_area_um2,4.50914e+06
gyantse_rcw_150,die_area_um2,4.64141e+06
gyantse_rcw_150,excepted_endpoints,16
gyantse_rcw_150,exceptions,8
gyantse_rcw_150,hold_slack_ns,0.082904
gyantse_rcw_150,max_delays_ns,6.667
gyantse_rcw_150,period_ns,6.667
gyantse_rcw_150,power_mw,47.3071
gyantse_rcw_150,setup_slack_ns,0.19955
gyantse_rcw_150,synth_cells,24760
gyantse_rcw_150,timed_endpoints,26070
gyantse_rcw_150,wire_length_um,3.9964e+06
gyantse_rcw_150-idle,power_mw,4.13324
gyantse_rcw_150-mbist,power_mw,26.0781
gyantse_rcw_150-readout,power_mw,21.0021
