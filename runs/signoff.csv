name,figure,value
pbl_stream,bench_latency_cycles,5648
pbl_stream,bench_samples_per_cycle,4
pbl_stream,cell_area_um2,545133
pbl_stream,core_area_um2,2.00762e+06
pbl_stream,die_area_um2,2.03183e+06
pbl_stream,excepted_endpoints,1484
pbl_stream,exceptions,17
pbl_stream,hold_slack_ns,0.082972
pbl_stream,max_delays_ns,8.695
pbl_stream,period_ns,8.695
pbl_stream,power_mw,9.66686
pbl_stream,setup_slack_ns,1.37859
pbl_stream,synth_cells,20679
pbl_stream,timed_endpoints,30867
pbl_stream,wire_length_um,1.58603e+06
pbl_top,bench_latency_cycles,5648
pbl_top,bench_samples_per_cycle,4
pbl_top,cell_area_um2,226176
pbl_top,core_area_um2,1.34772e+07
pbl_top,die_area_um2,1.35407e+07
pbl_top,excepted_endpoints,746
pbl_top,exceptions,19
pbl_top,hold_slack_ns,0.097082
pbl_top,max_delays_ns,8.695
pbl_top,period_ns,8.695
pbl_top,power_mw,44.8558
pbl_top,setup_slack_ns,2.53402
pbl_top,synth_cells,6698
pbl_top,timed_endpoints,9611
pbl_top,wire_length_um,1.62083e+06
