name,figure,value
tcs,bench_fetch_cycles,16.01
tcs,bench_gradient_fetch_cycles,32.28
tcs,bench_wake_latency_cycles,5
tcs,cell_area_um2,9291.67
tcs,core_area_um2,60676.1
tcs,die_area_um2,62836.3
tcs,excepted_endpoints,4
tcs,exceptions,5
tcs,hold_slack_ns,0.00725
tcs,max_delays_ns,0.5
tcs,period_ns,1.25
tcs,power_mw,92.0049
tcs,setup_slack_ns,0.122811
tcs,synth_cells,40327
tcs,timed_endpoints,65474
tcs,wire_length_um,1.18041e+06
