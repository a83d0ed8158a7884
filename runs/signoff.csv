name,figure,value
tpscan_a,bench_demod_cycles,4136
tpscan_a,bench_frame_cycles,5632
tpscan_a,cell_area_um2,1.94077e+06
tpscan_a,core_area_um2,6.91375e+06
tpscan_a,die_area_um2,7.1281e+06
tpscan_a,excepted_endpoints,1012
tpscan_a,exceptions,11
tpscan_a,hold_slack_ns,0.029007
tpscan_a,max_delays_ns,8.695
tpscan_a,period_ns,8.695
tpscan_a,power_mw,71.3806
tpscan_a,setup_slack_ns,0.295642
tpscan_a,synth_cells,102450
tpscan_a,timed_endpoints,54189
tpscan_a,wire_length_um,6.55146e+06
