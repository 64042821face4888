name,figure,value
pbl_stream,bench_latency_cycles,5648
pbl_stream,bench_samples_per_cycle,4
pbl_stream,cell_area_um2,509563
pbl_stream,core_area_um2,2.00762e+06
pbl_stream,die_area_um2,2.03183e+06
pbl_stream,excepted_endpoints,1448
pbl_stream,exceptions,16
pbl_stream,hold_slack_ns,0.088953
pbl_stream,max_delays_ns,8.695
pbl_stream,period_ns,8.695
pbl_stream,power_mw,13.2062
pbl_stream,setup_slack_ns,1.36002
pbl_stream,synth_cells,19738
pbl_stream,timed_endpoints,30348
pbl_stream,wire_length_um,1.55599e+06
pbl_top,bench_latency_cycles,5648
pbl_top,bench_samples_per_cycle,4
pbl_top,cell_area_um2,193729
pbl_top,core_area_um2,1.34772e+07
pbl_top,die_area_um2,1.35407e+07
pbl_top,excepted_endpoints,780
pbl_top,exceptions,18
pbl_top,hold_slack_ns,0.10379
pbl_top,max_delays_ns,8.695
pbl_top,period_ns,8.695
pbl_top,power_mw,64.8684
pbl_top,setup_slack_ns,1.18594
pbl_top,synth_cells,7605
pbl_top,timed_endpoints,9383
pbl_top,wire_length_um,1.49958e+06
