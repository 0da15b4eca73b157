name,figure,value
gyrolite_mba,bench_flag_latency_cycles,12
gyrolite_mba,bench_port_mpps,595.24
gyrolite_mba,bench_steady_end_ns,2344.86
gyrolite_mba,bench_steady_start_ns,624.54
gyrolite_mba,cell_area_um2,5887.45
gyrolite_mba,core_area_um2,109343
gyrolite_mba,die_area_um2,110864
gyrolite_mba,die_aspect_ratio,2
gyrolite_mba,excepted_endpoints,2836
gyrolite_mba,exceptions,23
gyrolite_mba,hold_slack_ns,0.005067
gyrolite_mba,max_delays_ns,0.84
gyrolite_mba,period_ns,0.84
gyrolite_mba,power_mw,658.374
gyrolite_mba,setup_slack_ns,0.00342
gyrolite_mba,synth_cells,28939
gyrolite_mba,timed_endpoints,63879
gyrolite_mba,wire_length_um,564160
port_slice,bench_flag_latency_cycles,12
port_slice,bench_port_mpps,595.24
port_slice,bench_steady_end_ns,2344.86
port_slice,bench_steady_start_ns,624.54
port_slice,cell_area_um2,3194.94
port_slice,core_area_um2,10428.9
port_slice,die_area_um2,10874.8
port_slice,excepted_endpoints,192
port_slice,exceptions,13
port_slice,hold_slack_ns,0.007888
port_slice,max_delays_ns,0.84
port_slice,period_ns,0.84
port_slice,power_mw,79.7146
port_slice,setup_slack_ns,0.011362
port_slice,synth_cells,19731
port_slice,timed_endpoints,32663
port_slice,wire_length_um,146497
