name,figure,value
tcs,bench_fetch_cycles,16
tcs,bench_gradient_fetch_cycles,32
tcs,bench_wake_latency_cycles,5
tcs,cell_area_um2,9090.54
tcs,core_area_um2,60676.1
tcs,die_area_um2,62836.3
tcs,excepted_endpoints,4
tcs,exceptions,5
tcs,hold_slack_ns,0.007454
tcs,max_delays_ns,0.5
tcs,period_ns,1.25
tcs,power_mw,89.0295
tcs,setup_slack_ns,0.125215
tcs,synth_cells,40875
tcs,timed_endpoints,66118
tcs,wire_length_um,1.19381e+06
tcs_b0,bench_fetch_cycles,16
tcs_b0,bench_gradient_fetch_cycles,32
tcs_b0,bench_wake_latency_cycles,5
tcs_b0,cell_area_um2,9090.54
tcs_b0,core_area_um2,60676.1
tcs_b0,die_area_um2,62836.3
tcs_b0,excepted_endpoints,4
tcs_b0,exceptions,5
tcs_b0,hold_slack_ns,0.007454
tcs_b0,max_delays_ns,0.5
tcs_b0,period_ns,1.25
tcs_b0,power_mw,89.0305
tcs_b0,setup_slack_ns,0.053899
tcs_b0,synth_cells,40919
tcs_b0,timed_endpoints,66124
tcs_b0,wire_length_um,1.1944e+06
