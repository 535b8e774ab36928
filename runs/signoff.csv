name,figure,value
rptr,bench_cycles,10368
rptr,bench_decode_latency_cycles,86
rptr,bench_payload_words_per_kcycle,1000
rptr,bench_workload_from_ns,24074
rptr,bench_workload_to_ns,107762
rptr,cell_area_um2,371945
rptr,core_area_um2,3.23503e+06
rptr,die_area_um2,3.3356e+06
rptr,excepted_endpoints,2528
rptr,exceptions,24
rptr,hold_slack_ns,0.098835
rptr,max_delays_ns,10
rptr,period_ns,12.5
rptr,power_mw,83.8285
rptr,setup_slack_ns,2.24217
rptr,synth_cells,33462
rptr,timed_endpoints,24614
rptr,wire_length_um,2.01126e+06
