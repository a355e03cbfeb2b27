name,figure,value
asrc,bench_frame_cycles,618
asrc,bench_lost_samples,0
asrc,bench_mismatches,0
asrc,bench_workload_cycles,44864
asrc,cell_area_um2,670900
asrc,core_area_um2,2.42537e+06
asrc,die_area_um2,2.51217e+06
asrc,excepted_endpoints,8
asrc,exceptions,7
asrc,hold_slack_ns,0.073741
asrc,max_delays_ns,7.3
asrc,period_ns,7.3
asrc,power_mw,57.162
asrc,setup_slack_ns,0.12354
asrc,synth_cells,41060
asrc,timed_endpoints,22759
asrc,wire_length_um,2.0097e+06
