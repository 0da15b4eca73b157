name,figure,value
port_slice,bench_flag_latency_cycles,12
port_slice,bench_port_mpps,595.24
port_slice,bench_steady_end_ns,2344.86
port_slice,bench_steady_start_ns,624.54
port_slice,cell_area_um2,3195.57
port_slice,core_area_um2,10428.9
port_slice,die_area_um2,10874.8
port_slice,excepted_endpoints,192
port_slice,exceptions,13
port_slice,hold_slack_ns,0.009224
port_slice,max_delays_ns,0.84
port_slice,period_ns,0.84
port_slice,power_mw,79.7437
port_slice,setup_slack_ns,0.01996
port_slice,synth_cells,19731
port_slice,timed_endpoints,32663
port_slice,wire_length_um,143185
