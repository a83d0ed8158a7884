name,figure,value
tpscan_a,bench_demod_cycles,4136
tpscan_a,bench_frame_cycles,5632
tpscan_a,cell_area_um2,2.02538e+06
tpscan_a,core_area_um2,7.09377e+06
tpscan_a,die_area_um2,7.31227e+06
tpscan_a,excepted_endpoints,1012
tpscan_a,exceptions,11
tpscan_a,hold_slack_ns,0.01075
tpscan_a,max_delays_ns,8.695
tpscan_a,period_ns,8.695
tpscan_a,power_mw,71.4983
tpscan_a,setup_slack_ns,0.039005
tpscan_a,synth_cells,107743
tpscan_a,timed_endpoints,56969
tpscan_a,wire_length_um,6.90242e+06
tpscan_b,bench_demod_cycles,4136
tpscan_b,bench_frame_cycles,5632
tpscan_b,cell_area_um2,1.94027e+06
tpscan_b,core_area_um2,6.15983e+06
tpscan_b,die_area_um2,6.35631e+06
tpscan_b,excepted_endpoints,1012
tpscan_b,exceptions,11
tpscan_b,hold_slack_ns,0.033536
tpscan_b,max_delays_ns,8.695
tpscan_b,period_ns,8.695
tpscan_b,power_mw,70.005
tpscan_b,setup_slack_ns,0.262741
tpscan_b,synth_cells,102450
tpscan_b,timed_endpoints,54189
tpscan_b,wire_length_um,6.36514e+06
