name,figure,value
bsync,bench_cycles,100000
bsync,bench_east_samples_per_kcycle,1000
bsync,bench_steady_from_ns,7554
bsync,bench_steady_to_ns,623172
bsync,cell_area_um2,959157
bsync,core_area_um2,2.22052e+06
bsync,die_area_um2,2.35182e+06
bsync,excepted_endpoints,16016
bsync,exceptions,12
bsync,hold_slack_ns,0.127442
bsync,max_delays_ns,56.25
bsync,period_ns,6.25
bsync,power_mw,87.1001
bsync,setup_slack_ns,0.225442
bsync,synth_cells,49100
bsync,timed_endpoints,41419
bsync,wire_length_um,2.76249e+06
bsync_142,bench_cycles,100000
bsync_142,bench_east_samples_per_kcycle,1000
bsync_142,bench_steady_from_ns,8501
bsync_142,bench_steady_to_ns,701934
bsync_142,cell_area_um2,959157
bsync_142,core_area_um2,2.22052e+06
bsync_142,die_area_um2,2.35182e+06
bsync_142,excepted_endpoints,16016
bsync_142,exceptions,12
bsync_142,hold_slack_ns,0.127442
bsync_142,max_delays_ns,57.04
bsync_142,period_ns,7.04
bsync_142,power_mw,77.4111
bsync_142,setup_slack_ns,1.01544
bsync_142,synth_cells,49100
bsync_142,timed_endpoints,41419
bsync_142,wire_length_um,2.76249e+06
