name,figure,value
tcs,bench_fetch_cycles,16
tcs,bench_gradient_fetch_cycles,32
tcs,bench_wake_latency_cycles,5
tcs,cell_area_um2,9182.85
tcs,core_area_um2,60438.2
tcs,die_area_um2,62594.6
tcs,excepted_endpoints,4
tcs,exceptions,5
tcs,hold_slack_ns,0.004703
tcs,max_delays_ns,0.5
tcs,period_ns,1.25
tcs,power_mw,90.0893
tcs,setup_slack_ns,0.174385
tcs,synth_cells,41457
tcs,timed_endpoints,66130
tcs,wire_length_um,1.19818e+06
tcs_900,bench_fetch_cycles,16
tcs_900,bench_gradient_fetch_cycles,32
tcs_900,bench_wake_latency_cycles,5
tcs_900,cell_area_um2,9182.85
tcs_900,core_area_um2,60438.2
tcs_900,die_area_um2,62594.6
tcs_900,excepted_endpoints,4
tcs_900,exceptions,5
tcs_900,hold_slack_ns,0.004703
tcs_900,max_delays_ns,0.5
tcs_900,period_ns,1.111
tcs_900,power_mw,99.9551
tcs_900,setup_slack_ns,0.035385
tcs_900,synth_cells,41457
tcs_900,timed_endpoints,66130
tcs_900,wire_length_um,1.19818e+06
tcs_b0,bench_fetch_cycles,16
tcs_b0,bench_gradient_fetch_cycles,32
tcs_b0,bench_wake_latency_cycles,5
tcs_b0,cell_area_um2,9182.85
tcs_b0,core_area_um2,60438.2
tcs_b0,die_area_um2,62594.6
tcs_b0,excepted_endpoints,4
tcs_b0,exceptions,5
tcs_b0,hold_slack_ns,0.003519
tcs_b0,max_delays_ns,0.5
tcs_b0,period_ns,1.25
tcs_b0,power_mw,90.0909
tcs_b0,setup_slack_ns,0.174353
tcs_b0,synth_cells,41204
tcs_b0,timed_endpoints,66136
tcs_b0,wire_length_um,1.19877e+06
tcs_b0_900,bench_fetch_cycles,16
tcs_b0_900,bench_gradient_fetch_cycles,32
tcs_b0_900,bench_wake_latency_cycles,5
tcs_b0_900,cell_area_um2,9182.85
tcs_b0_900,core_area_um2,60438.2
tcs_b0_900,die_area_um2,62594.6
tcs_b0_900,excepted_endpoints,4
tcs_b0_900,exceptions,5
tcs_b0_900,hold_slack_ns,0.003519
tcs_b0_900,max_delays_ns,0.5
tcs_b0_900,period_ns,1.111
tcs_b0_900,power_mw,99.9568
tcs_b0_900,setup_slack_ns,0.035353
tcs_b0_900,synth_cells,41204
tcs_b0_900,timed_endpoints,66136
tcs_b0_900,wire_length_um,1.19877e+06
