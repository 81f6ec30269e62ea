name,figure,value
iguazu_ttd,bench_beam_samples_per_clock,2
iguazu_ttd,bench_latency_cycles,18
iguazu_ttd,bench_steady_end_ns,46293
iguazu_ttd,bench_steady_start_ns,18991
iguazu_ttd,cell_area_um2,356827
iguazu_ttd,core_area_um2,6.99143e+06
iguazu_ttd,die_area_um2,6.99344e+06
iguazu_ttd,excepted_endpoints,4682
iguazu_ttd,exceptions,8
iguazu_ttd,hold_slack_ns,0.052887
iguazu_ttd,max_delays_ns,58.695
iguazu_ttd,period_ns,8.695
iguazu_ttd,power_mw,287.803
iguazu_ttd,setup_slack_ns,-0.32784
iguazu_ttd,synth_cells,15599
iguazu_ttd,timed_endpoints,16156
iguazu_ttd,wire_length_um,2.1964e+06
ttd_channel,bench_beam_samples_per_clock,2
ttd_channel,bench_latency_cycles,18
ttd_channel,bench_steady_end_ns,46293
ttd_channel,bench_steady_start_ns,18991
ttd_channel,cell_area_um2,431101
ttd_channel,core_area_um2,1.40272e+06
ttd_channel,die_area_um2,1.40438e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,2
ttd_channel,hold_slack_ns,0.022794
ttd_channel,period_ns,8.695
ttd_channel,power_mw,61.8064
ttd_channel,setup_slack_ns,0.400478
ttd_channel,synth_cells,32092
ttd_channel,timed_endpoints,10592
ttd_channel,wire_length_um,1.18674e+06
