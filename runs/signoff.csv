name,figure,value
xpc,bench_tone_frame_cycles,272
xpc,bench_tone_latency_cycles,281
xpc,bench_wave_frame_cycles,256
xpc,bench_wave_latency_cycles,266
xpc,bench_workload_from_ns,51558
xpc,bench_workload_to_ns,89118
xpc,cell_area_um2,679079
xpc,core_area_um2,2.53746e+06
xpc,die_area_um2,2.61172e+06
xpc,excepted_endpoints,9980
xpc,exceptions,46
xpc,hold_slack_ns,0.050275
xpc,max_delays_ns,55.272
xpc,period_ns,7.272
xpc,power_mw,66.1963
xpc,setup_slack_ns,0.254944
xpc,synth_cells,41002
xpc,timed_endpoints,37738
xpc,wire_length_um,2.75486e+06
xpc_150,bench_tone_frame_cycles,272
xpc_150,bench_tone_latency_cycles,281
xpc_150,bench_wave_frame_cycles,256
xpc_150,bench_wave_latency_cycles,266
xpc_150,bench_workload_from_ns,51558
xpc_150,bench_workload_to_ns,85998
xpc_150,cell_area_um2,679079
xpc_150,core_area_um2,2.53746e+06
xpc_150,die_area_um2,2.61172e+06
xpc_150,excepted_endpoints,9980
xpc_150,exceptions,46
xpc_150,hold_slack_ns,0.050275
xpc_150,max_delays_ns,54.666
xpc_150,period_ns,6.666
xpc_150,power_mw,70.9187
xpc_150,setup_slack_ns,0.254944
xpc_150,synth_cells,41002
xpc_150,timed_endpoints,37738
xpc_150,wire_length_um,2.75486e+06
