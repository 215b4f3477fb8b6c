name,figure,value
tsa,bench_cycles_per_packet,24
tsa,bench_verdict_latency,11
tsa,cell_area_um2,1.22563e+06
tsa,core_area_um2,5.81692e+06
tsa,die_area_um2,5.9232e+06
tsa,excepted_endpoints,28916
tsa,exceptions,16
tsa,hold_slack_ns,0.024276
tsa,max_delays_ns,8.51
tsa,period_ns,8.51
tsa,power_mw,28.6348
tsa,setup_slack_ns,0.74747
tsa,synth_cells,41299
tsa,timed_endpoints,78274
tsa,wire_length_um,5.96115e+06
