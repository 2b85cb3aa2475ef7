name,figure,value
hmm,bench_cycles_per_trigger,262
hmm,bench_record_latency_cycles,8
hmm,cell_area_um2,3.37555e+06
hmm,core_area_um2,8.66053e+06
hmm,die_area_um2,8.72969e+06
hmm,excepted_endpoints,8606
hmm,exceptions,16
hmm,hold_slack_ns,0.079
hmm,max_delays_ns,8
hmm,period_ns,8.316
hmm,power_mw,124.84
hmm,setup_slack_ns,0.139482
hmm,synth_cells,146162
hmm,timed_endpoints,110380
hmm,wire_length_um,1.30112e+07
