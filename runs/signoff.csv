name,figure,value
xpc,bench_tone_frame_cycles,272
xpc,bench_tone_latency_cycles,281
xpc,bench_wave_frame_cycles,256
xpc,bench_wave_latency_cycles,266
xpc,bench_workload_from_ns,51558
xpc,bench_workload_to_ns,89118
xpc,cell_area_um2,687222
xpc,core_area_um2,2.53746e+06
xpc,die_area_um2,2.61172e+06
xpc,excepted_endpoints,9932
xpc,exceptions,46
xpc,hold_slack_ns,0.015355
xpc,max_delays_ns,55.272
xpc,period_ns,7.272
xpc,power_mw,68.4062
xpc,setup_slack_ns,0.089189
xpc,synth_cells,41788
xpc,timed_endpoints,38204
xpc,wire_length_um,3.1189e+06
