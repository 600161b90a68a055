name,figure,value
congaree_trg,bench_latency_cycles,49
congaree_trg,bench_track_interval_cycles,40
congaree_trg,cell_area_um2,510461
congaree_trg,core_area_um2,4.11948e+06
congaree_trg,die_area_um2,4.21013e+06
congaree_trg,excepted_endpoints,9594
congaree_trg,exceptions,19
congaree_trg,hold_slack_ns,0.051232
congaree_trg,max_delays_ns,12.578
congaree_trg,period_ns,12.578
congaree_trg,power_mw,86.593
congaree_trg,setup_slack_ns,0.042698
congaree_trg,synth_cells,52195
congaree_trg,timed_endpoints,31905
congaree_trg,wire_length_um,2.8581e+06
congaree_trg_eco,bench_latency_cycles,49
congaree_trg_eco,bench_track_interval_cycles,40
congaree_trg_eco,cell_area_um2,510701
congaree_trg_eco,core_area_um2,4.11948e+06
congaree_trg_eco,die_area_um2,4.21013e+06
congaree_trg_eco,excepted_endpoints,9596
congaree_trg_eco,exceptions,19
congaree_trg_eco,hold_slack_ns,0.051232
congaree_trg_eco,max_delays_ns,12.578
congaree_trg_eco,period_ns,12.578
congaree_trg_eco,power_mw,86.5944
congaree_trg_eco,setup_slack_ns,0.042698
congaree_trg_eco,synth_cells,52162
congaree_trg_eco,timed_endpoints,31913
congaree_trg_eco,wire_length_um,2.86109e+06
