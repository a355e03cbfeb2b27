name,figure,value
asrc,bench_frame_cycles,618
asrc,bench_lost_samples,0
asrc,bench_mismatches,0
asrc,bench_workload_cycles,44864
asrc,cell_area_um2,679977
asrc,core_area_um2,2.42537e+06
asrc,die_area_um2,2.51217e+06
asrc,excepted_endpoints,8
asrc,exceptions,7
asrc,hold_slack_ns,0.079266
asrc,max_delays_ns,7.3
asrc,period_ns,7.3
asrc,power_mw,60.8148
asrc,setup_slack_ns,0.302153
asrc,synth_cells,33382
asrc,timed_endpoints,23759
asrc,wire_length_um,2.18292e+06
asrc_lib,bench_frame_cycles,618
asrc_lib,bench_lost_samples,0
asrc_lib,bench_mismatches,0
asrc_lib,bench_workload_cycles,44864
asrc_lib,cell_area_um2,670562
asrc_lib,core_area_um2,2.42537e+06
asrc_lib,die_area_um2,2.46741e+06
asrc_lib,excepted_endpoints,16
asrc_lib,exceptions,7
asrc_lib,hold_slack_ns,0.068043
asrc_lib,max_delays_ns,7.3
asrc_lib,period_ns,7.3
asrc_lib,power_mw,59.9106
asrc_lib,setup_slack_ns,0.113451
asrc_lib,synth_cells,33279
asrc_lib,timed_endpoints,23470
asrc_lib,wire_length_um,2.14881e+06
asrc_spare,bench_frame_cycles,618
asrc_spare,bench_lost_samples,0
asrc_spare,bench_mismatches,0
asrc_spare,bench_workload_cycles,44864
asrc_spare,cell_area_um2,682715
asrc_spare,core_area_um2,2.42537e+06
asrc_spare,die_area_um2,2.46741e+06
asrc_spare,excepted_endpoints,16
asrc_spare,exceptions,7
asrc_spare,hold_slack_ns,0.068191
asrc_spare,max_delays_ns,7.3
asrc_spare,period_ns,7.3
asrc_spare,power_mw,59.9144
asrc_spare,setup_slack_ns,0.110584
asrc_spare,synth_cells,33279
asrc_spare,timed_endpoints,23470
asrc_spare,wire_length_um,2.15568e+06
