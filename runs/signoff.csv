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
