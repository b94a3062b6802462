name,figure,value
tcs,bench_fetch_cycles,16
tcs,bench_gradient_fetch_cycles,32
tcs,bench_wake_latency_cycles,5
tcs,cell_area_um2,9172.28
tcs,core_area_um2,60676.1
tcs,die_area_um2,62836.3
tcs,excepted_endpoints,4
tcs,exceptions,5
tcs,hold_slack_ns,0.005551
tcs,max_delays_ns,0.5
tcs,period_ns,1.25
tcs,power_mw,89.8726
tcs,setup_slack_ns,0.137383
tcs,synth_cells,41485
tcs,timed_endpoints,66118
tcs,wire_length_um,1.20221e+06
tcs_900,bench_fetch_cycles,16
tcs_900,bench_gradient_fetch_cycles,32
tcs_900,bench_wake_latency_cycles,5
tcs_900,cell_area_um2,9172.28
tcs_900,core_area_um2,60676.1
tcs_900,die_area_um2,62836.3
tcs_900,excepted_endpoints,4
tcs_900,exceptions,5
tcs_900,hold_slack_ns,0.005551
tcs_900,max_delays_ns,0.5
tcs_900,period_ns,1.111
tcs_900,power_mw,99.7148
tcs_900,setup_slack_ns,0.061322
tcs_900,synth_cells,41485
tcs_900,timed_endpoints,66118
tcs_900,wire_length_um,1.20221e+06
tcs_b0,bench_fetch_cycles,16
tcs_b0,bench_gradient_fetch_cycles,32
tcs_b0,bench_wake_latency_cycles,5
tcs_b0,cell_area_um2,9172.28
tcs_b0,core_area_um2,60676.1
tcs_b0,die_area_um2,62836.3
tcs_b0,excepted_endpoints,4
tcs_b0,exceptions,5
tcs_b0,hold_slack_ns,0.004688
tcs_b0,max_delays_ns,0.5
tcs_b0,period_ns,1.25
tcs_b0,power_mw,89.8744
tcs_b0,setup_slack_ns,0.137383
tcs_b0,synth_cells,41249
tcs_b0,timed_endpoints,66124
tcs_b0,wire_length_um,1.20265e+06
tcs_b0_900,bench_fetch_cycles,16
tcs_b0_900,bench_gradient_fetch_cycles,32
tcs_b0_900,bench_wake_latency_cycles,5
tcs_b0_900,cell_area_um2,9172.28
tcs_b0_900,core_area_um2,60676.1
tcs_b0_900,die_area_um2,62836.3
tcs_b0_900,excepted_endpoints,4
tcs_b0_900,exceptions,5
tcs_b0_900,hold_slack_ns,0.004688
tcs_b0_900,max_delays_ns,0.5
tcs_b0_900,period_ns,1.111
tcs_b0_900,power_mw,99.7168
tcs_b0_900,setup_slack_ns,0.059929
tcs_b0_900,synth_cells,41249
tcs_b0_900,timed_endpoints,66124
tcs_b0_900,wire_length_um,1.20265e+06
