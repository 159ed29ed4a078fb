name,figure,value
hdma,bench_cycles,15407
hdma,bench_drain_cycles,2123
hdma,bench_events_per_cycle,4
hdma,bench_idle_end_ns,127673
hdma,bench_idle_start_ns,111005
hdma,bench_load_end_ns,92453.2
hdma,bench_load_start_ns,5646.3
hdma,cell_area_um2,1.00745e+06
hdma,core_area_um2,4.26379e+06
hdma,die_area_um2,4.3556e+06
hdma,hold_slack_ns,0.084005
hdma,period_ns,8.333
hdma,power_mw,17.1888
hdma,setup_slack_ns,0.762699
hdma,synth_cells,29910
hdma,wire_length_um,3.2332e+06
