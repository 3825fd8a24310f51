name,figure,value
ketch_tsd-base,bench_cycles,163555
ketch_tsd-base,bench_pass_cycles,16384
ketch_tsd-base,bench_stage_gap_cycles,2188
ketch_tsd-base,cell_area_um2,2.20548e+06
ketch_tsd-base,core_area_um2,5.36427e+06
ketch_tsd-base,die_area_um2,5.40395e+06
ketch_tsd-base,excepted_endpoints,606
ketch_tsd-base,exceptions,11
ketch_tsd-base,hold_slack_ns,0.033455
ketch_tsd-base,max_delays_ns,7.8125
ketch_tsd-base,pass_cycles,16384
ketch_tsd-base,period_ns,7.8125
ketch_tsd-base,power_mw,77.6183
ketch_tsd-base,sequence_ms,17.6644
ketch_tsd-base,setup_slack_ns,0.150993
ketch_tsd-base,synth_cells,91001
ketch_tsd-base,timed_endpoints,82897
ketch_tsd-base,wire_length_um,7.46098e+06
ketch_tsd-derot,bench_cycles,163906
ketch_tsd-derot,bench_pass_cycles,16448
ketch_tsd-derot,bench_stage_gap_cycles,2126
ketch_tsd-derot,cell_area_um2,2.39139e+06
ketch_tsd-derot,core_area_um2,5.36427e+06
ketch_tsd-derot,die_area_um2,5.40395e+06
ketch_tsd-derot,excepted_endpoints,1374
ketch_tsd-derot,exceptions,11
ketch_tsd-derot,hold_slack_ns,0.030872
ketch_tsd-derot,max_delays_ns,7.8125
ketch_tsd-derot,pass_cycles,16448
ketch_tsd-derot,period_ns,7.8125
ketch_tsd-derot,power_mw,81.7211
ketch_tsd-derot,sequence_ms,17.7251
ketch_tsd-derot,setup_slack_ns,0.187955
ketch_tsd-derot,synth_cells,100321
ketch_tsd-derot,timed_endpoints,91536
ketch_tsd-derot,wire_length_um,7.45781e+06
