name,figure,value
albertite_trg,bench_cycles,29300
albertite_trg,bench_fraction_lag_cycles,3
albertite_trg,bench_samples_per_cycle,2
albertite_trg,bench_trigger_latency_cycles,21
albertite_trg,cell_area_um2,579737
albertite_trg,core_area_um2,1.33754e+06
albertite_trg,die_area_um2,3.00274e+06
albertite_trg,excepted_endpoints,27
albertite_trg,exceptions,14
albertite_trg,hold_slack_ns,0.041388
albertite_trg,max_delays_ns,17.7665
albertite_trg,period_ns,7.111
albertite_trg,power_mw,40.1635
albertite_trg,setup_slack_ns,0.1064
albertite_trg,synth_cells,27669
albertite_trg,timed_endpoints,41523
albertite_trg,wire_length_um,2.62225e+06
trg_channel,bench_cycles,29300
trg_channel,bench_fraction_lag_cycles,3
trg_channel,bench_samples_per_cycle,2
trg_channel,bench_trigger_latency_cycles,21
trg_channel,cell_area_um2,218583
trg_channel,core_area_um2,360066
trg_channel,die_area_um2,372761
trg_channel,excepted_endpoints,0
trg_channel,exceptions,2
trg_channel,hold_slack_ns,0.048534
trg_channel,period_ns,7.111
trg_channel,power_mw,6.66849
trg_channel,setup_slack_ns,0.331062
trg_channel,synth_cells,13777
trg_channel,timed_endpoints,8688
trg_channel,wire_length_um,504979
