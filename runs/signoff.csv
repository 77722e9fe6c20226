name,figure,value
aytos,bench_frame_cycles,55
aytos,bench_idle_end_ns,3.22874e+06
aytos,bench_idle_start_ns,3.22374e+06
aytos,bench_verify_end_ns,3.16342e+06
aytos,bench_verify_start_ns,3.05347e+06
aytos,cell_area_um2,991923
aytos,core_area_um2,3.30676e+06
aytos,die_area_um2,6.72087e+06
aytos,excepted_endpoints,2684
aytos,exceptions,35
aytos,hold_slack_ns,-0.365308
aytos,max_delays_ns,8.5
aytos,period_ns,8.51
aytos,power_mw,96.3488
aytos,setup_slack_ns,0.176628
aytos,synth_cells,30937
aytos,timed_endpoints,51226
aytos,wire_length_um,3.84006e+06
