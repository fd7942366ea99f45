name,figure,value
tfm_engine,bench_frame_cycles,1.14925e+06
tfm_engine,bench_turnaround_cycles,25728
tfm_engine,cell_area_um2,19122.3
tfm_engine,core_area_um2,78173.1
tfm_engine,die_area_um2,80610.4
tfm_engine,excepted_endpoints,377
tfm_engine,exceptions,14
tfm_engine,hold_slack_ns,0.009715
tfm_engine,max_delays_ns,3
tfm_engine,period_ns,0.889
tfm_engine,power_mw,76.4444
tfm_engine,setup_slack_ns,0.024046
tfm_engine,synth_cells,111487
tfm_engine,timed_endpoints,97570
tfm_engine,wire_length_um,697016
tfm_engine_compact,bench_frame_cycles,1.14925e+06
tfm_engine_compact,bench_turnaround_cycles,25728
tfm_engine_compact,cell_area_um2,18940.6
tfm_engine_compact,core_area_um2,62099.1
tfm_engine_compact,die_area_um2,64273.3
tfm_engine_compact,excepted_endpoints,377
tfm_engine_compact,exceptions,14
tfm_engine_compact,hold_slack_ns,0.00881
tfm_engine_compact,max_delays_ns,3
tfm_engine_compact,period_ns,0.889
tfm_engine_compact,power_mw,76.003
tfm_engine_compact,setup_slack_ns,0.028369
tfm_engine_compact,synth_cells,111487
tfm_engine_compact,timed_endpoints,97570
tfm_engine_compact,wire_length_um,652877
tfm_engine_fast,bench_frame_cycles,1.14925e+06
tfm_engine_fast,bench_turnaround_cycles,25728
tfm_engine_fast,cell_area_um2,19136.6
tfm_engine_fast,core_area_um2,78173.1
tfm_engine_fast,die_area_um2,80610.4
tfm_engine_fast,excepted_endpoints,377
tfm_engine_fast,exceptions,14
tfm_engine_fast,hold_slack_ns,0.008903
tfm_engine_fast,max_delays_ns,3
tfm_engine_fast,period_ns,0.8
tfm_engine_fast,power_mw,80.067
tfm_engine_fast,setup_slack_ns,0.031501
tfm_engine_fast,synth_cells,110644
tfm_engine_fast,timed_endpoints,97570
tfm_engine_fast,wire_length_um,704057
