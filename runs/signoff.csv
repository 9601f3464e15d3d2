name,figure,value
checker,bench_cycles,16027
checker,bench_engines,4
checker,bench_fault_latency_cycles,8
checker,bench_records_per_kcycle,3997
checker,bench_shared_records_per_kcycle,996
checker,cell_area_um2,10038.8
checker,core_area_um2,39230.2
checker,die_area_um2,39773.3
checker,excepted_endpoints,0
checker,exceptions,9
checker,hold_slack_ns,0.005965
checker,period_ns,1.111
checker,power_mw,116.074
checker,setup_slack_ns,0.012974
checker,synth_cells,48824
checker,timed_endpoints,74550
checker,wire_length_um,1.09331e+06
dungloe,bench_cycles,16027
dungloe,bench_engines,4
dungloe,bench_fault_latency_cycles,8
dungloe,bench_records_per_kcycle,3997
dungloe,bench_shared_records_per_kcycle,996
dungloe,cell_area_um2,1012.57
dungloe,core_area_um2,42552.1
dungloe,die_area_um2,43686.8
dungloe,excepted_endpoints,452
dungloe,exceptions,28
dungloe,hold_slack_ns,0.007771
dungloe,max_delays_ns,10.333
dungloe,period_ns,1.111
dungloe,power_mw,1.8833
dungloe,rate_per_engine,999.25
dungloe,setup_slack_ns,0.025506
dungloe,synth_cells,5307
dungloe,timed_endpoints,11961
dungloe,wire_length_um,48693.8
