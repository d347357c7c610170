name,figure,value
durazno_chip,bench_aiding_epochs,2
durazno_chip,bench_baseline_0hz_error_max,0.0794
durazno_chip,bench_baseline_0hz_error_mean,0.0254
durazno_chip,bench_baseline_3khz_error_max,0.0504
durazno_chip,bench_baseline_3khz_error_mean,0.0227
durazno_chip,bench_engine_rate,1
durazno_chip,bench_epoch_spare_cycles,465
durazno_chip,bench_read_latency_max,5
durazno_chip,bench_steady_from_ns,1.8024e+06
durazno_chip,bench_steady_to_ns,2.05132e+06
durazno_chip,cell_area_um2,1.64538e+06
durazno_chip,core_area_um2,5.03109e+06
durazno_chip,die_area_um2,8.91022e+06
durazno_chip,excepted_endpoints,1324
durazno_chip,exceptions,16
durazno_chip,hold_slack_ns,0.034698
durazno_chip,max_delays_ns,9.76562
durazno_chip,period_ns,9.76562
durazno_chip,power_mw,6.9852
durazno_chip,setup_slack_ns,0.015731
durazno_chip,synth_cells,95982
durazno_chip,timed_endpoints,46800
durazno_chip,wire_length_um,6.9935e+06
