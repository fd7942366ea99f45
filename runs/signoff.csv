name,figure,value
tfm_engine,bench_frame_cycles,624965
tfm_engine,bench_turnaround_cycles,25728
tfm_engine,cell_area_um2,19861.8
tfm_engine,core_area_um2,80481.6
tfm_engine,die_area_um2,82954.4
tfm_engine,excepted_endpoints,338
tfm_engine,exceptions,13
tfm_engine,hold_slack_ns,0.00567
tfm_engine,max_delays_ns,2
tfm_engine,period_ns,0.889
tfm_engine,power_mw,95.6258
tfm_engine,setup_slack_ns,0.028918
tfm_engine,synth_cells,114848
tfm_engine,timed_endpoints,101978
tfm_engine,wire_length_um,735276
