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
xpc_clip,bench_tone_frame_cycles,272
xpc_clip,bench_tone_latency_cycles,281
xpc_clip,bench_wave_frame_cycles,256
xpc_clip,bench_wave_latency_cycles,266
xpc_clip,bench_workload_from_ns,51558
xpc_clip,bench_workload_to_ns,89118
xpc_clip,cell_area_um2,706215
xpc_clip,core_area_um2,2.53746e+06
xpc_clip,die_area_um2,2.61172e+06
xpc_clip,excepted_endpoints,9940
xpc_clip,exceptions,46
xpc_clip,hold_slack_ns,0.002308
xpc_clip,max_delays_ns,55.272
xpc_clip,period_ns,7.272
xpc_clip,power_mw,86.4438
xpc_clip,setup_slack_ns,0.07685
xpc_clip,synth_cells,41788
xpc_clip,timed_endpoints,38208
xpc_clip,wire_length_um,3.02386e+06
xpc_undefined,bench_tone_frame_cycles,272
xpc_undefined,bench_tone_latency_cycles,281
xpc_undefined,bench_wave_frame_cycles,256
xpc_undefined,bench_wave_latency_cycles,266
xpc_undefined,bench_workload_from_ns,51558
xpc_undefined,bench_workload_to_ns,89118
xpc_undefined,cell_area_um2,687222
xpc_undefined,core_area_um2,2.53746e+06
xpc_undefined,die_area_um2,2.61172e+06
xpc_undefined,excepted_endpoints,9944
xpc_undefined,exceptions,46
xpc_undefined,hold_slack_ns,0.015355
xpc_undefined,max_delays_ns,55.272
xpc_undefined,period_ns,7.272
xpc_undefined,power_mw,68.4064
xpc_undefined,setup_slack_ns,0.089189
xpc_undefined,synth_cells,41974
xpc_undefined,timed_endpoints,38213
xpc_undefined,wire_length_um,3.12046e+06
