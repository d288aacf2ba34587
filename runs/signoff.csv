name,figure,value
nilgai_rf,bench_cycles,2600
nilgai_rf,bench_read_latency_cycles,6
nilgai_rf,bench_reads_per_cycle,4
nilgai_rf,bench_writes_per_cycle,2
nilgai_rf,cell_area_um2,4457
nilgai_rf,core_area_um2,333893
nilgai_rf,die_area_um2,334446
nilgai_rf,excepted_endpoints,4295
nilgai_rf,exceptions,15
nilgai_rf,hold_slack_ns,0.000732
nilgai_rf,max_delays_ns,7.193
nilgai_rf,period_ns,0.943
nilgai_rf,power_mw,620.3
nilgai_rf,setup_slack_ns,0.00276
nilgai_rf,synth_cells,20658
nilgai_rf,timed_endpoints,31042
nilgai_rf,wire_length_um,646037
rf_slice,bench_cycles,2600
rf_slice,bench_read_latency_cycles,6
rf_slice,bench_reads_per_cycle,4
rf_slice,bench_writes_per_cycle,2
rf_slice,cell_area_um2,2004.2
rf_slice,core_area_um2,32224.4
rf_slice,die_area_um2,32224.4
rf_slice,excepted_endpoints,0
rf_slice,exceptions,4
rf_slice,hold_slack_ns,0.008239
rf_slice,period_ns,0.943
rf_slice,power_mw,74.8686
rf_slice,setup_slack_ns,0.046284
rf_slice,synth_cells,10364
rf_slice,timed_endpoints,13404
rf_slice,wire_length_um,364427
