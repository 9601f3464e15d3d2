name,figure,value
checker,bench_cycles,15151
checker,bench_engines,4
checker,bench_fault_latency_cycles,8
checker,bench_records_per_kcycle,3996
checker,bench_shared_records_per_kcycle,996
checker,cell_area_um2,9721.86
checker,core_area_um2,39230.2
checker,die_area_um2,39773.3
checker,excepted_endpoints,0
checker,exceptions,9
checker,hold_slack_ns,-0.014708
checker,period_ns,1.111
checker,power_mw,115.737
checker,setup_slack_ns,-0.016397
checker,synth_cells,48946
checker,timed_endpoints,74490
checker,wire_length_um,1.08609e+06
dungloe,bench_cycles,15151
dungloe,bench_engines,4
dungloe,bench_fault_latency_cycles,8
dungloe,bench_records_per_kcycle,3996
dungloe,bench_shared_records_per_kcycle,996
dungloe,cell_area_um2,938.092
dungloe,core_area_um2,42552.1
dungloe,die_area_um2,43686.8
dungloe,excepted_endpoints,1854
dungloe,exceptions,28
dungloe,hold_slack_ns,0.008143
dungloe,max_delays_ns,10.333
dungloe,period_ns,1.111
dungloe,power_mw,117.308
dungloe,rate_per_engine,999
dungloe,setup_slack_ns,0.034723
dungloe,synth_cells,5108
dungloe,timed_endpoints,9436
dungloe,wire_length_um,44578.6
