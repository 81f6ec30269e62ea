name,figure,value
iguazu_ttd,bench_beam_samples_per_clock,2
iguazu_ttd,bench_latency_cycles,18
iguazu_ttd,bench_steady_end_ns,46293
iguazu_ttd,bench_steady_start_ns,18991
iguazu_ttd,cell_area_um2,373111
iguazu_ttd,core_area_um2,6.53646e+06
iguazu_ttd,die_area_um2,6.53837e+06
iguazu_ttd,excepted_endpoints,4956
iguazu_ttd,exceptions,8
iguazu_ttd,hold_slack_ns,0.116457
iguazu_ttd,max_delays_ns,58.695
iguazu_ttd,period_ns,8.695
iguazu_ttd,power_mw,261.672
iguazu_ttd,setup_slack_ns,0.284919
iguazu_ttd,synth_cells,15654
iguazu_ttd,timed_endpoints,16641
iguazu_ttd,wire_length_um,2.12095e+06
ttd_channel,bench_beam_samples_per_clock,2
ttd_channel,bench_latency_cycles,18
ttd_channel,bench_steady_end_ns,46293
ttd_channel,bench_steady_start_ns,18991
ttd_channel,cell_area_um2,434445
ttd_channel,core_area_um2,1.37919e+06
ttd_channel,die_area_um2,1.38083e+06
ttd_channel,excepted_endpoints,0
ttd_channel,exceptions,2
ttd_channel,hold_slack_ns,0.045454
ttd_channel,period_ns,8.695
ttd_channel,power_mw,54.6615
ttd_channel,setup_slack_ns,0.222689
ttd_channel,synth_cells,31794
ttd_channel,timed_endpoints,10616
ttd_channel,wire_length_um,1.23076e+06
