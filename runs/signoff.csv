name,figure,value
tucuman_hme,bench_carried_pct,100
tucuman_hme,bench_latency_cycles,40
tucuman_hme,bench_latency_spread_cycles,0
tucuman_hme,cell_area_um2,14747.1
tucuman_hme,core_area_um2,67371.3
tucuman_hme,die_area_um2,70237.8
tucuman_hme,die_aspect,1.6
tucuman_hme,excepted_endpoints,1152
tucuman_hme,exceptions,10
tucuman_hme,hold_slack_ns,0.006094
tucuman_hme,max_delays_ns,0.8889
tucuman_hme,period_ns,0.8889
tucuman_hme,power_mw,178.325
tucuman_hme,setup_slack_ns,0.040926
tucuman_hme,synth_cells,75616
tucuman_hme,timed_endpoints,78158
tucuman_hme,wire_length_um,1.27809e+06
tucuman_hme_eco,bench_carried_pct,100
tucuman_hme_eco,bench_latency_cycles,40
tucuman_hme_eco,bench_latency_spread_cycles,0
tucuman_hme_eco,cell_area_um2,14886.2
tucuman_hme_eco,core_area_um2,67371.3
tucuman_hme_eco,die_area_um2,70237.8
tucuman_hme_eco,die_aspect,1.6
tucuman_hme_eco,eco_changed_share,0.0135877
tucuman_hme_eco,excepted_endpoints,1152
tucuman_hme_eco,exceptions,10
tucuman_hme_eco,hold_slack_ns,0.005838
tucuman_hme_eco,max_delays_ns,0.8889
tucuman_hme_eco,period_ns,0.8889
tucuman_hme_eco,power_mw,178.626
tucuman_hme_eco,setup_slack_ns,0.031015
tucuman_hme_eco,synth_cells,76063
tucuman_hme_eco,timed_endpoints,78382
tucuman_hme_eco,wire_length_um,1.29181e+06
