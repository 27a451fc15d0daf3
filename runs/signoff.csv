name,figure,value
bixbyite_wfs,bench_dec_cycles_per_precinct,321.1
bixbyite_wfs,bench_dec_max_lag_beats,34
bixbyite_wfs,bench_dec_max_lag_latency_4_beats,16
bixbyite_wfs,bench_dec_max_lag_lead_2084_latency_4_beats,0
bixbyite_wfs,bench_dec_max_lag_lead_2120_beats,0
bixbyite_wfs,bench_enc_cycles_per_precinct,429.2
bixbyite_wfs,bench_enc_max_backlog_beats,610
bixbyite_wfs,bench_steady_from_ns,48328
bixbyite_wfs,bench_steady_to_ns,173968
bixbyite_wfs,cell_area_um2,2.49843e+06
bixbyite_wfs,core_area_um2,7.70912e+06
bixbyite_wfs,die_area_um2,7.80677e+06
bixbyite_wfs,excepted_endpoints,69726
bixbyite_wfs,exceptions,11
bixbyite_wfs,hold_slack_ns,0.045504
bixbyite_wfs,max_delays_ns,53.695
bixbyite_wfs,period_ns,8.695
bixbyite_wfs,power_mw,240.015
bixbyite_wfs,setup_slack_ns,0.332972
bixbyite_wfs,synth_cells,83106
bixbyite_wfs,timed_endpoints,157666
bixbyite_wfs,wire_length_um,1.13389e+07
