name,figure,value
tfm_engine,bench_frame_cycles,1.14925e+06
tfm_engine,bench_turnaround_cycles,25728
tfm_engine,cell_area_um2,18960.7
tfm_engine,core_area_um2,78173.1
tfm_engine,die_area_um2,80610.4
tfm_engine,excepted_endpoints,338
tfm_engine,exceptions,13
tfm_engine,hold_slack_ns,0.009661
tfm_engine,max_delays_ns,2
tfm_engine,period_ns,0.889
tfm_engine,power_mw,76.6289
tfm_engine,setup_slack_ns,0.03192
tfm_engine,synth_cells,110025
tfm_engine,timed_endpoints,97564
tfm_engine,wire_length_um,684117
