name,figure,value
hmm,bench_cycles_per_trigger,262
hmm,bench_record_latency_cycles,8
hmm,cell_area_um2,3.91329e+06
hmm,core_area_um2,8.66053e+06
hmm,die_area_um2,8.72969e+06
hmm,excepted_endpoints,11588
hmm,exceptions,15
hmm,hold_slack_ns,0.069304
hmm,max_delays_ns,8
hmm,period_ns,8.316
hmm,power_mw,137.145
hmm,setup_slack_ns,0.115458
hmm,synth_cells,185648
hmm,timed_endpoints,148593
hmm,wire_length_um,1.50763e+07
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
