name,figure,value
aytos,bench_frame_cycles,55
aytos,bench_idle_end_ns,3.22874e+06
aytos,bench_idle_start_ns,3.22374e+06
aytos,bench_verify_end_ns,3.16342e+06
aytos,bench_verify_start_ns,3.05347e+06
aytos,cell_area_um2,1.02159e+06
aytos,core_area_um2,3.30763e+06
aytos,die_area_um2,6.72348e+06
aytos,excepted_endpoints,2674
aytos,exceptions,35
aytos,hold_slack_ns,0.065755
aytos,max_delays_ns,8.5
aytos,period_ns,8.51
aytos,power_mw,104.262
aytos,setup_slack_ns,0.276573
aytos,synth_cells,30724
aytos,timed_endpoints,51252
aytos,wire_length_um,4.1604e+06
aytos_eco,bench_frame_cycles,55
aytos_eco,bench_idle_end_ns,3.22874e+06
aytos_eco,bench_idle_start_ns,3.22374e+06
aytos_eco,bench_verify_end_ns,3.16342e+06
aytos_eco,bench_verify_start_ns,3.05347e+06
aytos_eco,cell_area_um2,1.00892e+06
aytos_eco,core_area_um2,3.30763e+06
aytos_eco,die_area_um2,6.72348e+06
aytos_eco,excepted_endpoints,2780
aytos_eco,exceptions,35
aytos_eco,hold_slack_ns,0.067647
aytos_eco,max_delays_ns,8.5
aytos_eco,period_ns,8.51
aytos_eco,power_mw,103.172
aytos_eco,setup_slack_ns,0.267347
aytos_eco,synth_cells,30749
aytos_eco,timed_endpoints,51295
aytos_eco,wire_length_um,4.12505e+06
