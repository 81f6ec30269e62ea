name,figure,value
ttd_channel,bench_beam_samples_per_clock,2
ttd_channel,bench_latency_cycles,18
ttd_channel,bench_steady_end_ns,46293
ttd_channel,bench_steady_start_ns,18991
ttd_channel,cell_area_um2,433134
ttd_channel,core_area_um2,1.37919e+06
ttd_channel,die_area_um2,1.38083e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,2
ttd_channel,hold_slack_ns,0.036599
ttd_channel,period_ns,8.695
ttd_channel,power_mw,62.7699
ttd_channel,setup_slack_ns,0.266676
ttd_channel,synth_cells,32092
ttd_channel,timed_endpoints,10592
ttd_channel,wire_length_um,1.25713e+06
