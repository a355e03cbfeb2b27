name,figure,value
asrc,bench_frame_cycles,618
asrc,bench_lost_samples,0
asrc,bench_mismatches,0
asrc,bench_workload_cycles,44864
asrc,cell_area_um2,670493
asrc,core_area_um2,2.42537e+06
asrc,die_area_um2,2.46741e+06
asrc,excepted_endpoints,16
asrc,exceptions,7
asrc,hold_slack_ns,0.092725
asrc,max_delays_ns,7.3
asrc,period_ns,7.3
asrc,power_mw,59.3107
asrc,setup_slack_ns,0.264916
asrc,synth_cells,33279
asrc,timed_endpoints,23470
asrc,wire_length_um,2.14853e+06
