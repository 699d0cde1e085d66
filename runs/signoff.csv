name,figure,value
albertite_trg,bench_cycles,29300
albertite_trg,bench_fraction_lag_cycles,3
albertite_trg,bench_samples_per_cycle,2
albertite_trg,bench_trigger_latency_cycles,21
albertite_trg,cell_area_um2,583237
albertite_trg,core_area_um2,1.33754e+06
albertite_trg,die_area_um2,3.00274e+06
albertite_trg,excepted_endpoints,5
albertite_trg,exceptions,12
albertite_trg,hold_slack_ns,0.042706
albertite_trg,max_delays_ns,3.5555
albertite_trg,period_ns,7.111
albertite_trg,power_mw,40.1457
albertite_trg,setup_slack_ns,0.228924
albertite_trg,synth_cells,27358
albertite_trg,timed_endpoints,41479
albertite_trg,wire_length_um,2.56362e+06
albertite_trg_eco,bench_cycles,29300
albertite_trg_eco,bench_fraction_lag_cycles,3
albertite_trg_eco,bench_samples_per_cycle,2
albertite_trg_eco,bench_trigger_latency_cycles,21
albertite_trg_eco,cell_area_um2,583237
albertite_trg_eco,core_area_um2,1.33754e+06
albertite_trg_eco,die_area_um2,3.00274e+06
albertite_trg_eco,excepted_endpoints,5
albertite_trg_eco,exceptions,12
albertite_trg_eco,hold_slack_ns,0.0443
albertite_trg_eco,max_delays_ns,3.5555
albertite_trg_eco,period_ns,7.111
albertite_trg_eco,power_mw,40.1534
albertite_trg_eco,setup_slack_ns,0.227635
albertite_trg_eco,synth_cells,27489
albertite_trg_eco,timed_endpoints,41487
albertite_trg_eco,wire_length_um,2.5655e+06
trg_channel,bench_cycles,29300
trg_channel,bench_fraction_lag_cycles,3
trg_channel,bench_samples_per_cycle,2
trg_channel,bench_trigger_latency_cycles,21
trg_channel,cell_area_um2,218434
trg_channel,core_area_um2,360066
trg_channel,die_area_um2,372761
trg_channel,excepted_endpoints,0
trg_channel,exceptions,2
trg_channel,hold_slack_ns,0.048534
trg_channel,period_ns,7.111
trg_channel,power_mw,6.66681
trg_channel,setup_slack_ns,0.331071
trg_channel,synth_cells,13800
trg_channel,timed_endpoints,8688
trg_channel,wire_length_um,504247
