name,figure,value
tsa,bench_cycles_per_packet,24
tsa,bench_verdict_latency,11
tsa,cell_area_um2,1.24422e+06
tsa,core_area_um2,5.81692e+06
tsa,die_area_um2,5.9232e+06
tsa,excepted_endpoints,28918
tsa,exceptions,16
tsa,hold_slack_ns,0.0659
tsa,max_delays_ns,8.51
tsa,period_ns,8.51
tsa,power_mw,29.4057
tsa,setup_slack_ns,0.370195
tsa,synth_cells,42182
tsa,timed_endpoints,78312
tsa,wire_length_um,5.92345e+06
tsa_143,bench_cycles_per_packet,24
tsa_143,bench_verdict_latency,11
tsa_143,cell_area_um2,1.28355e+06
tsa_143,core_area_um2,5.81692e+06
tsa_143,die_area_um2,5.9232e+06
tsa_143,excepted_endpoints,28934
tsa_143,exceptions,16
tsa_143,hold_slack_ns,0.034368
tsa_143,max_delays_ns,7
tsa_143,period_ns,7
tsa_143,power_mw,39.1399
tsa_143,setup_slack_ns,0.10259
tsa_143,synth_cells,43073
tsa_143,timed_endpoints,78324
tsa_143,wire_length_um,6.11949e+06
tsa_compact,bench_cycles_per_packet,24
tsa_compact,bench_verdict_latency,11
tsa_compact,cell_area_um2,1.27112e+06
tsa_compact,core_area_um2,4.35071e+06
tsa_compact,die_area_um2,4.44224e+06
tsa_compact,excepted_endpoints,28934
tsa_compact,exceptions,16
tsa_compact,hold_slack_ns,0.080945
tsa_compact,max_delays_ns,8.51
tsa_compact,period_ns,8.51
tsa_compact,power_mw,17.1761
tsa_compact,setup_slack_ns,0.248774
tsa_compact,synth_cells,42479
tsa_compact,timed_endpoints,78404
tsa_compact,wire_length_um,6.14313e+06
tsa_eco1,bench_cycles_per_packet,24
tsa_eco1,bench_verdict_latency,11
tsa_eco1,cell_area_um2,1.24567e+06
tsa_eco1,core_area_um2,5.81692e+06
tsa_eco1,die_area_um2,5.9232e+06
tsa_eco1,excepted_endpoints,28918
tsa_eco1,exceptions,16
tsa_eco1,hold_slack_ns,0.065951
tsa_eco1,max_delays_ns,8.51
tsa_eco1,period_ns,8.51
tsa_eco1,power_mw,29.4074
tsa_eco1,setup_slack_ns,0.370195
tsa_eco1,synth_cells,42209
tsa_eco1,timed_endpoints,78312
tsa_eco1,wire_length_um,5.94069e+06
tsa_eco2,bench_cycles_per_packet,24
tsa_eco2,bench_verdict_latency,11
tsa_eco2,cell_area_um2,1.24482e+06
tsa_eco2,core_area_um2,5.81692e+06
tsa_eco2,die_area_um2,5.9232e+06
tsa_eco2,excepted_endpoints,28926
tsa_eco2,exceptions,16
tsa_eco2,hold_slack_ns,0.065981
tsa_eco2,max_delays_ns,8.51
tsa_eco2,period_ns,8.51
tsa_eco2,power_mw,29.411
tsa_eco2,setup_slack_ns,0.369137
tsa_eco2,synth_cells,42124
tsa_eco2,timed_endpoints,78324
tsa_eco2,wire_length_um,5.93432e+06
tsa_eco3,bench_cycles_per_packet,24
tsa_eco3,bench_verdict_latency,11
tsa_eco3,cell_area_um2,1.24482e+06
tsa_eco3,core_area_um2,5.81692e+06
tsa_eco3,die_area_um2,5.9232e+06
tsa_eco3,excepted_endpoints,28934
tsa_eco3,exceptions,16
tsa_eco3,hold_slack_ns,0.066018
tsa_eco3,max_delays_ns,8.51
tsa_eco3,period_ns,8.51
tsa_eco3,power_mw,29.4165
tsa_eco3,setup_slack_ns,0.367706
tsa_eco3,synth_cells,42185
tsa_eco3,timed_endpoints,78336
tsa_eco3,wire_length_um,5.94159e+06
tsa_lp,bench_cycles_per_packet,24
tsa_lp,bench_verdict_latency,11
tsa_lp,cell_area_um2,1.2469e+06
tsa_lp,core_area_um2,5.81692e+06
tsa_lp,die_area_um2,5.9232e+06
tsa_lp,excepted_endpoints,28934
tsa_lp,exceptions,16
tsa_lp,hold_slack_ns,0.047389
tsa_lp,max_delays_ns,8.51
tsa_lp,period_ns,8.51
tsa_lp,power_mw,16.5208
tsa_lp,setup_slack_ns,0.556559
tsa_lp,synth_cells,42479
tsa_lp,timed_endpoints,78404
tsa_lp,wire_length_um,5.93923e+06
