name,figure,value
fvp,bench_bist_cycles,2572
fvp,bench_cycles,38942
fvp,bench_frame_cycles,3072
fvp,bench_stall_cycles,0
fvp,cell_area_um2,5533.58
fvp,core_area_um2,54859.7
fvp,die_area_um2,54963
fvp,excepted_endpoints,2082
fvp,exceptions,15
fvp,hold_slack_ns,0.004359
fvp,max_delays_ns,29
fvp,period_ns,1
fvp,power_mw,62.5235
fvp,setup_slack_ns,0.211786
fvp,synth_cells,27800
fvp,timed_endpoints,58261
fvp,wire_length_um,574699
fvp_1g2,bench_bist_cycles,2571
fvp_1g2,bench_cycles,38942
fvp_1g2,bench_frame_cycles,3072
fvp_1g2,bench_stall_cycles,0
fvp_1g2,cell_area_um2,5533.58
fvp_1g2,core_area_um2,54859.7
fvp_1g2,die_area_um2,54963
fvp_1g2,excepted_endpoints,2082
fvp_1g2,exceptions,15
fvp_1g2,hold_slack_ns,0.004359
fvp_1g2,max_delays_ns,28.4288
fvp_1g2,period_ns,0.832
fvp_1g2,power_mw,68.2216
fvp_1g2,setup_slack_ns,0.043786
fvp_1g2,synth_cells,27800
fvp_1g2,timed_endpoints,58261
fvp_1g2,wire_length_um,574699
