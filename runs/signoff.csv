name,figure,value
tucuman_hme,bench_carried_pct,100
tucuman_hme,bench_latency_cycles,40
tucuman_hme,bench_latency_spread_cycles,0
tucuman_hme,cell_area_um2,13648.4
tucuman_hme,cell_power_mw,31.344
tucuman_hme,core_area_um2,67371.3
tucuman_hme,die_area_um2,70237.8
tucuman_hme,die_aspect,1.6
tucuman_hme,excepted_endpoints,1152
tucuman_hme,exceptions,10
tucuman_hme,hold_slack_ns,0.007014
tucuman_hme,max_delays_ns,0.8889
tucuman_hme,period_ns,0.8889
tucuman_hme,power_mw,175.222
tucuman_hme,setup_slack_ns,0.024472
tucuman_hme,synth_cells,73321
tucuman_hme,timed_endpoints,78744
tucuman_hme,wire_length_um,1.25462e+06
tucuman_hme_1g2,bench_carried_pct,100
tucuman_hme_1g2,bench_latency_cycles,40
tucuman_hme_1g2,bench_latency_spread_cycles,0
tucuman_hme_1g2,cell_area_um2,14118.4
tucuman_hme_1g2,core_area_um2,67371.3
tucuman_hme_1g2,die_area_um2,70237.8
tucuman_hme_1g2,excepted_endpoints,1152
tucuman_hme_1g2,exceptions,10
tucuman_hme_1g2,hold_slack_ns,0.007175
tucuman_hme_1g2,max_delays_ns,0.8333
tucuman_hme_1g2,period_ns,0.8333
tucuman_hme_1g2,power_mw,187.725
tucuman_hme_1g2,setup_slack_ns,0.02302
tucuman_hme_1g2,synth_cells,75795
tucuman_hme_1g2,timed_endpoints,78968
tucuman_hme_1g2,wire_length_um,1.28118e+06
tucuman_hme_eco,bench_carried_pct,100
tucuman_hme_eco,bench_latency_cycles,40
tucuman_hme_eco,bench_latency_spread_cycles,0
tucuman_hme_eco,cell_area_um2,13787.8
tucuman_hme_eco,cell_power_mw,31.6461
tucuman_hme_eco,core_area_um2,67371.3
tucuman_hme_eco,die_area_um2,70237.8
tucuman_hme_eco,die_aspect,1.6
tucuman_hme_eco,eco_changed_share,0.0158841
tucuman_hme_eco,excepted_endpoints,1152
tucuman_hme_eco,exceptions,10
tucuman_hme_eco,hold_slack_ns,0.007417
tucuman_hme_eco,max_delays_ns,0.8889
tucuman_hme_eco,period_ns,0.8889
tucuman_hme_eco,power_mw,175.524
tucuman_hme_eco,setup_slack_ns,0.024483
tucuman_hme_eco,synth_cells,74668
tucuman_hme_eco,timed_endpoints,78968
tucuman_hme_eco,wire_length_um,1.26841e+06
