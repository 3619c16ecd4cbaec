name,figure,value
fvp,bench_bist_cycles,2572
fvp,bench_cycles,38940
fvp,bench_frame_cycles,3072
fvp,bench_stall_cycles,0
fvp,cell_area_um2,5035.68
fvp,core_area_um2,54859.7
fvp,die_area_um2,54963
fvp,excepted_endpoints,2007
fvp,exceptions,14
fvp,hold_slack_ns,0.005823
fvp,max_delays_ns,29
fvp,period_ns,1
fvp,power_mw,62.2608
fvp,setup_slack_ns,0.064467
fvp,synth_cells,25510
fvp,timed_endpoints,50883
fvp,wire_length_um,542354
