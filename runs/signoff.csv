name,figure,value
varazze_awg,bench_playback_end_ns,55714
varazze_awg,bench_playback_start_ns,45127
varazze_awg,bench_samples_per_kcycle,1000
varazze_awg,bench_tracking_latency_ns,57.25
varazze_awg,cell_area_um2,12620.2
varazze_awg,core_area_um2,35992.5
varazze_awg,die_area_um2,36840
varazze_awg,excepted_endpoints,2225
varazze_awg,exceptions,54
varazze_awg,hold_slack_ns,0.007891
varazze_awg,max_delays_ns,13
varazze_awg,period_ns,1
varazze_awg,power_mw,48.8961
varazze_awg,setup_slack_ns,0.053674
varazze_awg,synth_cells,96351
varazze_awg,timed_endpoints,51211
varazze_awg,wire_length_um,474556
varazze_awg_eco1,bench_playback_end_ns,55714
varazze_awg_eco1,bench_playback_start_ns,45127
varazze_awg_eco1,bench_samples_per_kcycle,1000
varazze_awg_eco1,bench_tracking_latency_ns,57.25
varazze_awg_eco1,cell_area_um2,12591.6
varazze_awg_eco1,core_area_um2,35992.5
varazze_awg_eco1,die_area_um2,36840
varazze_awg_eco1,excepted_endpoints,2225
varazze_awg_eco1,exceptions,54
varazze_awg_eco1,hold_slack_ns,0.006954
varazze_awg_eco1,max_delays_ns,13
varazze_awg_eco1,period_ns,1
varazze_awg_eco1,power_mw,48.8197
varazze_awg_eco1,setup_slack_ns,0.018428
varazze_awg_eco1,synth_cells,96250
varazze_awg_eco1,timed_endpoints,51205
varazze_awg_eco1,wire_length_um,481791
