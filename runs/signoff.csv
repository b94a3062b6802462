name,figure,value
tcs,bench_fetch_cycles,16.01
tcs,bench_gradient_fetch_cycles,32.28
tcs,bench_wake_latency_cycles,5
tcs,cell_area_um2,9138.31
tcs,core_area_um2,60914.3
tcs,die_area_um2,63078.7
tcs,excepted_endpoints,4
tcs,exceptions,5
tcs,hold_slack_ns,0.001488
tcs,max_delays_ns,0.5
tcs,period_ns,1.25
tcs,power_mw,91.8883
tcs,setup_slack_ns,0.086287
tcs,synth_cells,40327
tcs,timed_endpoints,65462
tcs,wire_length_um,1.18631e+06
