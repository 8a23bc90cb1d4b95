name,figure,value
bsync,bench_cycles,100000
bsync,bench_east_samples_per_kcycle,1000
bsync,bench_steady_from_ns,8501
bsync,bench_steady_to_ns,701934
bsync,cell_area_um2,1.02487e+06
bsync,core_area_um2,2.33843e+06
bsync,die_area_um2,2.47311e+06
bsync,excepted_endpoints,23442
bsync,exceptions,12
bsync,hold_slack_ns,0.070801
bsync,max_delays_ns,57.04
bsync,period_ns,7.04
bsync,power_mw,76.536
bsync,setup_slack_ns,0.442536
bsync,synth_cells,56120
bsync,timed_endpoints,45172
bsync,wire_length_um,2.98577e+06
bsync-eco,bench_cycles,100000
bsync-eco,bench_east_samples_per_kcycle,1000
bsync-eco,bench_steady_from_ns,8501
bsync-eco,bench_steady_to_ns,701934
bsync-eco,cell_area_um2,1.02487e+06
bsync-eco,core_area_um2,2.33843e+06
bsync-eco,die_area_um2,2.47311e+06
bsync-eco,excepted_endpoints,23446
bsync-eco,exceptions,12
bsync-eco,hold_slack_ns,0.070801
bsync-eco,max_delays_ns,57.04
bsync-eco,period_ns,7.04
bsync-eco,power_mw,76.5455
bsync-eco,setup_slack_ns,0.442538
bsync-eco,synth_cells,56124
bsync-eco,timed_endpoints,45184
bsync-eco,wire_length_um,3.00507e+06
