name,figure,value
rf_slice,bench_cycles,2579
rf_slice,bench_read_latency_cycles,6
rf_slice,bench_reads_per_cycle,4
rf_slice,bench_writes_per_cycle,2
rf_slice,cell_area_um2,2015.67
rf_slice,core_area_um2,32224.4
rf_slice,die_area_um2,32224.4
rf_slice,excepted_endpoints,0
rf_slice,exceptions,4
rf_slice,hold_slack_ns,0.008405
rf_slice,period_ns,0.943
rf_slice,power_mw,74.8999
rf_slice,setup_slack_ns,0.020994
rf_slice,synth_cells,10364
rf_slice,timed_endpoints,13404
rf_slice,wire_length_um,364639
