name,figure,value
tsa,bench_cycles_per_packet,24
tsa,bench_verdict_latency,11
tsa,cell_area_um2,1.16834e+06
tsa,core_area_um2,5.81692e+06
tsa,die_area_um2,5.9232e+06
tsa,excepted_endpoints,26304
tsa,exceptions,16
tsa,hold_slack_ns,0.027624
tsa,max_delays_ns,8.51
tsa,period_ns,8.51
tsa,power_mw,27.46
tsa,setup_slack_ns,0.193203
tsa,synth_cells,37739
tsa,timed_endpoints,72840
tsa,wire_length_um,5.40165e+06
