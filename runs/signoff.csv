name,figure,value
checker,bench_cycles,16027
checker,bench_engines,4
checker,bench_fault_latency_cycles,8
checker,bench_records_per_kcycle,3997
checker,bench_shared_records_per_kcycle,996
checker,cell_area_um2,10056.9
checker,core_area_um2,39230.2
checker,die_area_um2,39773.3
checker,excepted_endpoints,0
checker,exceptions,9
checker,hold_slack_ns,-0.003836
checker,period_ns,1.111
checker,power_mw,116.092
checker,setup_slack_ns,0.020579
checker,synth_cells,48701
checker,timed_endpoints,74595
checker,wire_length_um,1.11179e+06
dungloe,bench_cycles,16027
dungloe,bench_engines,4
dungloe,bench_fault_latency_cycles,8
dungloe,bench_records_per_kcycle,3997
dungloe,bench_shared_records_per_kcycle,996
dungloe,cell_area_um2,971.393
dungloe,core_area_um2,42552.1
dungloe,die_area_um2,43686.8
dungloe,excepted_endpoints,452
dungloe,exceptions,28
dungloe,hold_slack_ns,0.007093
dungloe,max_delays_ns,10.333
dungloe,period_ns,1.111
dungloe,power_mw,1.68811
dungloe,rate_per_engine,999.25
dungloe,setup_slack_ns,0.033386
dungloe,synth_cells,5140
dungloe,timed_endpoints,11289
dungloe,wire_length_um,45440.1
