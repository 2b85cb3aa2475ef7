name,figure,value
hmm,bench_cycles_per_trigger,262
hmm,bench_record_latency_cycles,8
hmm,cell_area_um2,3.91176e+06
hmm,core_area_um2,8.66053e+06
hmm,die_area_um2,8.72969e+06
hmm,excepted_endpoints,11574
hmm,exceptions,16
hmm,hold_slack_ns,0.059098
hmm,max_delays_ns,8
hmm,period_ns,8.316
hmm,power_mw,139.133
hmm,setup_slack_ns,0.053573
hmm,synth_cells,184231
hmm,timed_endpoints,120284
hmm,wire_length_um,1.50158e+07
hmm_final,bench_cycles_per_trigger,263
hmm_final,bench_record_latency_cycles,8
hmm_final,cell_area_um2,4.10263e+06
hmm_final,core_area_um2,8.66053e+06
hmm_final,die_area_um2,8.72969e+06
hmm_final,excepted_endpoints,10690
hmm_final,exceptions,16
hmm_final,hold_slack_ns,0.059264
hmm_final,max_delays_ns,8
hmm_final,period_ns,8.316
hmm_final,power_mw,126.092
hmm_final,setup_slack_ns,0.113851
hmm_final,synth_cells,187626
hmm_final,timed_endpoints,133214
hmm_final,wire_length_um,1.5209e+07
