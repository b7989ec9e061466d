name,figure,value
hoodoo_corr,bench_msps,68.754
hoodoo_corr,bench_window_end_ns,89354.7
hoodoo_corr,bench_window_start_ns,29794.7
hoodoo_corr,cell_area_um2,1.13793e+06
hoodoo_corr,core_area_um2,3.65783e+06
hoodoo_corr,die_area_um2,3.74364e+06
hoodoo_corr,excepted_endpoints,1072
hoodoo_corr,exceptions,24
hoodoo_corr,hold_slack_ns,0.068052
hoodoo_corr,max_delays_ns,7.2
hoodoo_corr,period_ns,7.2727
hoodoo_corr,power_mw,89.3525
hoodoo_corr,setup_slack_ns,0.02951
hoodoo_corr,synth_cells,96295
hoodoo_corr,timed_endpoints,34534
hoodoo_corr,wire_length_um,4.28175e+06
