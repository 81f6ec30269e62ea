name,figure,value
ttd_channel,bench_beam_samples_per_clock,2
ttd_channel,bench_latency_cycles,18
ttd_channel,bench_steady_end_ns,46293
ttd_channel,bench_steady_start_ns,18991
ttd_channel,cell_area_um2,432823
ttd_channel,core_area_um2,1.40272e+06
ttd_channel,die_area_um2,1.40438e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,2
ttd_channel,hold_slack_ns,-0.070193
ttd_channel,period_ns,8.695
ttd_channel,power_mw,62.2232
ttd_channel,setup_slack_ns,-0.553925
ttd_channel,synth_cells,32092
ttd_channel,timed_endpoints,10592
ttd_channel,wire_length_um,1.19881e+06
