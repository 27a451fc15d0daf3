name,figure,value
bixbyite_wfs,bench_dec_cycles_per_precinct,306
bixbyite_wfs,bench_dec_frame_cycles_per_precinct,422.5
bixbyite_wfs,bench_dec_max_lag_beats,15
bixbyite_wfs,bench_enc_cycles_per_precinct,383.5
bixbyite_wfs,bench_enc_frame_cycles_per_precinct,399.2
bixbyite_wfs,bench_enc_max_backlog_beats,610
bixbyite_wfs,cell_area_um2,2.38714e+06
bixbyite_wfs,core_area_um2,7.70912e+06
bixbyite_wfs,die_area_um2,7.80677e+06
bixbyite_wfs,excepted_endpoints,13154
bixbyite_wfs,exceptions,9
bixbyite_wfs,hold_slack_ns,-0.007579
bixbyite_wfs,max_delays_ns,13.695
bixbyite_wfs,period_ns,8.695
bixbyite_wfs,power_mw,218.215
bixbyite_wfs,setup_slack_ns,-9.3359
bixbyite_wfs,synth_cells,82924
bixbyite_wfs,timed_endpoints,138768
bixbyite_wfs,wire_length_um,1.70414e+07
