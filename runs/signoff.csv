name,figure,value
rptr,bench_cycles,10368
rptr,bench_decode_latency_cycles,86
rptr,bench_payload_words_per_kcycle,1000
rptr,bench_workload_from_ns,24074
rptr,bench_workload_to_ns,107762
rptr,cell_area_um2,433125
rptr,core_area_um2,3.34042e+06
rptr,die_area_um2,3.44261e+06
rptr,excepted_endpoints,2646
rptr,exceptions,24
rptr,hold_slack_ns,0.031216
rptr,max_delays_ns,10
rptr,period_ns,12.5
rptr,power_mw,95.0315
rptr,setup_slack_ns,1.50226
rptr,synth_cells,37319
rptr,timed_endpoints,32194
rptr,wire_length_um,2.2243e+06
