name,figure,value
hoodoo_corr,bench_msps,68.771
hoodoo_corr,bench_window_end_ns,87914.7
hoodoo_corr,bench_window_start_ns,28354.7
hoodoo_corr,cell_area_um2,1.16622e+06
hoodoo_corr,core_area_um2,3.65783e+06
hoodoo_corr,die_area_um2,3.74364e+06
hoodoo_corr,excepted_endpoints,1108
hoodoo_corr,exceptions,24
hoodoo_corr,hold_slack_ns,0.055294
hoodoo_corr,max_delays_ns,7.2
hoodoo_corr,period_ns,7.2727
hoodoo_corr,power_mw,95.8712
hoodoo_corr,setup_slack_ns,0.1255
hoodoo_corr,synth_cells,95689
hoodoo_corr,timed_endpoints,34596
hoodoo_corr,wire_length_um,4.40701e+06
