name,figure,value
rptr,bench_cycles,10368
rptr,bench_decode_latency_cycles,86
rptr,bench_payload_words_per_kcycle,1000
rptr,bench_workload_from_ns,24074
rptr,bench_workload_to_ns,107762
rptr,cell_area_um2,372271
rptr,core_area_um2,3.23503e+06
rptr,die_area_um2,3.3356e+06
rptr,excepted_endpoints,2526
rptr,exceptions,24
rptr,hold_slack_ns,0.090115
rptr,max_delays_ns,10
rptr,period_ns,12.5
rptr,power_mw,84.2911
rptr,setup_slack_ns,2.27304
rptr,synth_cells,33462
rptr,timed_endpoints,24613
rptr,wire_length_um,2.00806e+06
