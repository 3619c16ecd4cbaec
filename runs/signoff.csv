name,figure,value
fvp,bench_bist_cycles,2572
fvp,bench_cycles,38940
fvp,bench_frame_cycles,3072
fvp,bench_stall_cycles,0
fvp,cell_area_um2,5195.89
fvp,core_area_um2,54859.7
fvp,die_area_um2,54963
fvp,excepted_endpoints,1294
fvp,exceptions,21
fvp,hold_slack_ns,0.008171
fvp,max_delays_ns,29.2
fvp,period_ns,1
fvp,power_mw,62.3907
fvp,setup_slack_ns,0.025372
fvp,synth_cells,26513
fvp,timed_endpoints,53271
fvp,wire_length_um,555269
fvp_1g2,bench_bist_cycles,2571
fvp_1g2,bench_cycles,38940
fvp_1g2,bench_frame_cycles,3072
fvp_1g2,bench_stall_cycles,0
fvp_1g2,cell_area_um2,5195.89
fvp_1g2,core_area_um2,54859.7
fvp_1g2,die_area_um2,54963
fvp_1g2,excepted_endpoints,1294
fvp_1g2,exceptions,21
fvp_1g2,hold_slack_ns,0.008171
fvp_1g2,max_delays_ns,28.6288
fvp_1g2,period_ns,0.832
fvp_1g2,power_mw,68.0443
fvp_1g2,setup_slack_ns,0.017791
fvp_1g2,synth_cells,26513
fvp_1g2,timed_endpoints,53271
fvp_1g2,wire_length_um,555269
fvp_eco,bench_bist_cycles,2572
fvp_eco,bench_cycles,38940
fvp_eco,bench_frame_cycles,3072
fvp_eco,bench_stall_cycles,0
fvp_eco,cell_area_um2,5223.9
fvp_eco,core_area_um2,54859.7
fvp_eco,die_area_um2,54963
fvp_eco,excepted_endpoints,2102
fvp_eco,exceptions,15
fvp_eco,hold_slack_ns,0.007595
fvp_eco,max_delays_ns,29.2
fvp_eco,period_ns,1
fvp_eco,power_mw,62.3072
fvp_eco,setup_slack_ns,0.038833
fvp_eco,synth_cells,26798
fvp_eco,timed_endpoints,53273
fvp_eco,wire_length_um,560803
fvp_eco_1g2,bench_bist_cycles,2571
fvp_eco_1g2,bench_cycles,38940
fvp_eco_1g2,bench_frame_cycles,3072
fvp_eco_1g2,bench_stall_cycles,0
fvp_eco_1g2,cell_area_um2,5223.9
fvp_eco_1g2,core_area_um2,54859.7
fvp_eco_1g2,die_area_um2,54963
fvp_eco_1g2,excepted_endpoints,2102
fvp_eco_1g2,exceptions,15
fvp_eco_1g2,hold_slack_ns,0.007595
fvp_eco_1g2,max_delays_ns,28.6288
fvp_eco_1g2,period_ns,0.832
fvp_eco_1g2,power_mw,67.9482
fvp_eco_1g2,setup_slack_ns,0.037518
fvp_eco_1g2,synth_cells,26798
fvp_eco_1g2,timed_endpoints,53273
fvp_eco_1g2,wire_length_um,560803
