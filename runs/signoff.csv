name,figure,value
hdma,bench_cycles,15407
hdma,bench_drain_cycles,2123
hdma,bench_events_per_cycle,4
hdma,bench_idle_end_ns,127673
hdma,bench_idle_start_ns,111005
hdma,bench_load_end_ns,92453.2
hdma,bench_load_start_ns,5646.3
hdma,cell_area_um2,1.00569e+06
hdma,core_area_um2,4.097e+06
hdma,die_area_um2,4.18706e+06
hdma,excepted_endpoints,90
hdma,exceptions,8
hdma,hold_slack_ns,0.088116
hdma,max_delays_ns,8.333
hdma,period_ns,8.333
hdma,power_mw,16.715
hdma,setup_slack_ns,0.671076
hdma,synth_cells,30031
hdma,timed_endpoints,71298
hdma,wire_length_um,3.18235e+06
hdma_130,bench_cycles,15432
hdma_130,bench_drain_cycles,2123
hdma_130,bench_events_per_cycle,4
hdma_130,bench_idle_end_ns,117961
hdma_130,bench_idle_start_ns,102577
hdma_130,bench_load_end_ns,85454.3
hdma_130,bench_load_start_ns,5295.9
hdma_130,cell_area_um2,1.00145e+06
hdma_130,core_area_um2,4.097e+06
hdma_130,die_area_um2,4.18706e+06
hdma_130,excepted_endpoints,96
hdma_130,exceptions,8
hdma_130,hold_slack_ns,0.074067
hdma_130,max_delays_ns,7.692
hdma_130,period_ns,7.692
hdma_130,power_mw,17.949
hdma_130,setup_slack_ns,0.263907
hdma_130,synth_cells,30075
hdma_130,timed_endpoints,71362
hdma_130,wire_length_um,3.08171e+06
hdma_eco,bench_cycles,15407
hdma_eco,bench_drain_cycles,2123
hdma_eco,bench_events_per_cycle,4
hdma_eco,bench_idle_end_ns,127673
hdma_eco,bench_idle_start_ns,111005
hdma_eco,bench_load_end_ns,92453.2
hdma_eco,bench_load_start_ns,5646.3
hdma_eco,cell_area_um2,1.00679e+06
hdma_eco,core_area_um2,4.097e+06
hdma_eco,die_area_um2,4.18706e+06
hdma_eco,excepted_endpoints,96
hdma_eco,exceptions,8
hdma_eco,hold_slack_ns,0.087268
hdma_eco,max_delays_ns,8.333
hdma_eco,period_ns,8.333
hdma_eco,power_mw,16.7482
hdma_eco,setup_slack_ns,0.671085
hdma_eco,synth_cells,30075
hdma_eco,timed_endpoints,71346
hdma_eco,wire_length_um,3.18868e+06
hdma_eco2,bench_cycles,15414
hdma_eco2,bench_drain_cycles,2123
hdma_eco2,bench_events_per_cycle,4
hdma_eco2,bench_idle_end_ns,127714
hdma_eco2,bench_idle_start_ns,111046
hdma_eco2,bench_load_end_ns,92494.9
hdma_eco2,bench_load_start_ns,5688
hdma_eco2,cell_area_um2,1.00692e+06
hdma_eco2,core_area_um2,4.097e+06
hdma_eco2,die_area_um2,4.18706e+06
hdma_eco2,excepted_endpoints,96
hdma_eco2,exceptions,8
hdma_eco2,hold_slack_ns,0.087268
hdma_eco2,max_delays_ns,8.333
hdma_eco2,period_ns,8.333
hdma_eco2,power_mw,16.746
hdma_eco2,setup_slack_ns,0.671085
hdma_eco2,synth_cells,30033
hdma_eco2,timed_endpoints,71358
hdma_eco2,wire_length_um,3.18904e+06
hdma_ordered,bench_cycles,15414
hdma_ordered,bench_drain_cycles,2123
hdma_ordered,bench_events_per_cycle,4
hdma_ordered,bench_idle_end_ns,127714
hdma_ordered,bench_idle_start_ns,111046
hdma_ordered,bench_load_end_ns,92494.9
hdma_ordered,bench_load_start_ns,5688
hdma_ordered,cell_area_um2,1.00589e+06
hdma_ordered,core_area_um2,4.097e+06
hdma_ordered,die_area_um2,4.18706e+06
hdma_ordered,excepted_endpoints,90
hdma_ordered,exceptions,8
hdma_ordered,hold_slack_ns,0.08811
hdma_ordered,max_delays_ns,8.333
hdma_ordered,period_ns,8.333
hdma_ordered,power_mw,16.7157
hdma_ordered,setup_slack_ns,0.671085
hdma_ordered,synth_cells,30002
hdma_ordered,timed_endpoints,71310
hdma_ordered,wire_length_um,3.1809e+06
hdma_standby,bench_cycles,15414
hdma_standby,bench_drain_cycles,2123
hdma_standby,bench_events_per_cycle,4
hdma_standby,bench_idle_end_ns,127714
hdma_standby,bench_idle_start_ns,111046
hdma_standby,bench_load_end_ns,92494.9
hdma_standby,bench_load_start_ns,5688
hdma_standby,cell_area_um2,1.01165e+06
hdma_standby,core_area_um2,4.097e+06
hdma_standby,die_area_um2,4.18706e+06
hdma_standby,excepted_endpoints,96
hdma_standby,exceptions,8
hdma_standby,hold_slack_ns,0.021802
hdma_standby,max_delays_ns,8.333
hdma_standby,period_ns,8.333
hdma_standby,power_mw,16.8528
hdma_standby,setup_slack_ns,0.780032
hdma_standby,synth_cells,30188
hdma_standby,timed_endpoints,71384
hdma_standby,wire_length_um,3.12813e+06
