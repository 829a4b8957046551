name,figure,value
htt_tunnel,bench_forward_latency,7
htt_tunnel,bench_write_interval,5
htt_tunnel,cell_area_um2,1.24141e+06
htt_tunnel,core_area_um2,5.76947e+06
htt_tunnel,die_area_um2,5.824e+06
htt_tunnel,excepted_endpoints,214
htt_tunnel,exceptions,15
htt_tunnel,hold_slack_ns,0.092685
htt_tunnel,max_delays_ns,10
htt_tunnel,period_ns,10
htt_tunnel,power_mw,286.813
htt_tunnel,setup_slack_ns,1.64085
htt_tunnel,synth_cells,71423
htt_tunnel,timed_endpoints,116079
htt_tunnel,wire_length_um,6.51465e+06
