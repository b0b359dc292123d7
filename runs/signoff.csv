name,figure,value
alyssum_dli,bench_capture_pairs_per_kcycle,1000
alyssum_dli,bench_live_latency_pixclk,5
alyssum_dli,bench_replay_pairs_per_kcycle,1000
alyssum_dli,cell_area_um2,642025
alyssum_dli,core_area_um2,6.32207e+06
alyssum_dli,die_area_um2,6.43916e+06
alyssum_dli,excepted_endpoints,1088
alyssum_dli,exceptions,17
alyssum_dli,hold_slack_ns,0.017975
alyssum_dli,max_delays_ns,75.528
alyssum_dli,period_ns,12.195
alyssum_dli,power_mw,138.757
alyssum_dli,setup_slack_ns,0.298641
alyssum_dli,synth_cells,39967
alyssum_dli,timed_endpoints,48130
alyssum_dli,wire_length_um,3.87527e+06
alyssum_dli_eco,bench_capture_pairs_per_kcycle,1000
alyssum_dli_eco,bench_live_latency_pixclk,5
alyssum_dli_eco,bench_replay_pairs_per_kcycle,1000
alyssum_dli_eco,cell_area_um2,654411
alyssum_dli_eco,core_area_um2,6.32207e+06
alyssum_dli_eco,die_area_um2,6.43916e+06
alyssum_dli_eco,excepted_endpoints,1088
alyssum_dli_eco,exceptions,17
alyssum_dli_eco,hold_slack_ns,0.032671
alyssum_dli_eco,max_delays_ns,75.528
alyssum_dli_eco,period_ns,12.195
alyssum_dli_eco,power_mw,139.123
alyssum_dli_eco,setup_slack_ns,0.375216
alyssum_dli_eco,synth_cells,39967
alyssum_dli_eco,timed_endpoints,48130
alyssum_dli_eco,wire_length_um,3.90951e+06
