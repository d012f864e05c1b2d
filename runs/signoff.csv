name,figure,value
bpd_engine,bench_idle_end_ns,9057.3
bpd_engine,bench_idle_start_ns,8214.4
bpd_engine,bench_iterate_end_ns,7973.4
bpd_engine,bench_iterate_start_ns,6457.3
bpd_engine,bench_slide_cycles,1958
bpd_engine,cell_area_um2,4581.87
bpd_engine,core_area_um2,12139.4
bpd_engine,die_area_um2,12235.8
bpd_engine,excepted_endpoints,0
bpd_engine,exceptions,2
bpd_engine,hold_slack_ns,0.00503
bpd_engine,period_ns,1
bpd_engine,power_mw,37.5673
bpd_engine,setup_slack_ns,0.013608
bpd_engine,synth_cells,26887
bpd_engine,timed_endpoints,33111
bpd_engine,wire_length_um,237019
bpd_engine_eco,bench_idle_end_ns,9057.3
bpd_engine_eco,bench_idle_start_ns,8214.4
bpd_engine_eco,bench_iterate_end_ns,7973.4
bpd_engine_eco,bench_iterate_start_ns,6457.3
bpd_engine_eco,bench_slide_cycles,1958
bpd_engine_eco,cell_area_um2,4582.52
bpd_engine_eco,core_area_um2,12139.4
bpd_engine_eco,die_area_um2,12235.8
bpd_engine_eco,excepted_endpoints,0
bpd_engine_eco,exceptions,2
bpd_engine_eco,hold_slack_ns,0.018556
bpd_engine_eco,period_ns,1
bpd_engine_eco,power_mw,37.383
bpd_engine_eco,setup_slack_ns,0.013509
bpd_engine_eco,synth_cells,26887
bpd_engine_eco,timed_endpoints,33111
bpd_engine_eco,wire_length_um,237018
longan_bpd,bench_idle_end_ns,9057.3
longan_bpd,bench_idle_start_ns,8214.4
longan_bpd,bench_iterate_end_ns,7973.4
longan_bpd,bench_iterate_start_ns,6457.3
longan_bpd,bench_slide_cycles,1958
longan_bpd,cell_area_um2,2329.11
longan_bpd,core_area_um2,67219.6
longan_bpd,die_area_um2,67417.9
longan_bpd,excepted_endpoints,838
longan_bpd,exceptions,13
longan_bpd,hold_slack_ns,0.00779
longan_bpd,max_delays_ns,1
longan_bpd,period_ns,1
longan_bpd,power_mw,157.872
longan_bpd,setup_slack_ns,0.068976
longan_bpd,synth_cells,9479
longan_bpd,timed_endpoints,19024
longan_bpd,wire_length_um,120812
longan_bpd_eco,bench_idle_end_ns,9057.3
longan_bpd_eco,bench_idle_start_ns,8214.4
longan_bpd_eco,bench_iterate_end_ns,7973.4
longan_bpd_eco,bench_iterate_start_ns,6457.3
longan_bpd_eco,bench_slide_cycles,1958
longan_bpd_eco,cell_area_um2,2329.11
longan_bpd_eco,core_area_um2,67219.6
longan_bpd_eco,die_area_um2,67417.9
longan_bpd_eco,excepted_endpoints,838
longan_bpd_eco,exceptions,13
longan_bpd_eco,hold_slack_ns,0.00779
longan_bpd_eco,max_delays_ns,1
longan_bpd_eco,period_ns,1
longan_bpd_eco,power_mw,157.134
longan_bpd_eco,setup_slack_ns,0.068976
longan_bpd_eco,synth_cells,9479
longan_bpd_eco,timed_endpoints,19024
longan_bpd_eco,wire_length_um,120812
