name,figure,value
como_rbf,bench_cycles_per_rf_sample,8
como_rbf,cell_area_um2,1.19323e+06
como_rbf,core_area_um2,2.77239e+06
como_rbf,die_area_um2,2.85356e+06
como_rbf,excepted_endpoints,45610
como_rbf,exceptions,8
como_rbf,hold_slack_ns,0.050118
como_rbf,max_delays_ns,47.142
como_rbf,period_ns,7.142
como_rbf,power_mw,53.6736
como_rbf,setup_slack_ns,0.293415
como_rbf,synth_cells,46176
como_rbf,timed_endpoints,104364
como_rbf,wire_length_um,3.72759e+06
como_rbf_160,bench_cycles_per_rf_sample,8
como_rbf_160,cell_area_um2,1.22149e+06
como_rbf_160,core_area_um2,2.77239e+06
como_rbf_160,die_area_um2,2.85356e+06
como_rbf_160,excepted_endpoints,46318
como_rbf_160,exceptions,8
como_rbf_160,hold_slack_ns,0.070433
como_rbf_160,max_delays_ns,50.6256
como_rbf_160,period_ns,6.25
como_rbf_160,power_mw,57.8302
como_rbf_160,setup_slack_ns,0.356695
como_rbf_160,synth_cells,47563
como_rbf_160,timed_endpoints,106110
como_rbf_160,wire_length_um,3.37369e+06
como_rbf_d4k,bench_cycles_per_rf_sample,8
como_rbf_d4k,cell_area_um2,1.25528e+06
como_rbf_d4k,core_area_um2,3.27372e+06
como_rbf_d4k,die_area_um2,3.36203e+06
como_rbf_d4k,excepted_endpoints,47434
como_rbf_d4k,exceptions,10
como_rbf_d4k,hold_slack_ns,0.078986
como_rbf_d4k,max_delays_ns,50.6784
como_rbf_d4k,multicycles,3
como_rbf_d4k,period_ns,6.25
como_rbf_d4k,power_mw,61.0213
como_rbf_d4k,setup_slack_ns,0.614843
como_rbf_d4k,synth_cells,48798
como_rbf_d4k,timed_endpoints,107477
como_rbf_d4k,wire_length_um,3.49928e+06
como_rbf_eco,bench_cycles_per_rf_sample,8
como_rbf_eco,cell_area_um2,1.19323e+06
como_rbf_eco,core_area_um2,2.77239e+06
como_rbf_eco,die_area_um2,2.85356e+06
como_rbf_eco,excepted_endpoints,45610
como_rbf_eco,exceptions,8
como_rbf_eco,hold_slack_ns,0.05003
como_rbf_eco,max_delays_ns,47.142
como_rbf_eco,period_ns,7.142
como_rbf_eco,power_mw,53.6794
como_rbf_eco,setup_slack_ns,0.159589
como_rbf_eco,synth_cells,46039
como_rbf_eco,timed_endpoints,104364
como_rbf_eco,wire_length_um,3.73176e+06
