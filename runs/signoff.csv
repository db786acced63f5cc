name,figure,value
smiltene_eps,bench_frames_per_second,450.7
smiltene_eps,bench_latency_cycles,8
smiltene_eps,cell_area_um2,495683
smiltene_eps,core_area_um2,1.56548e+06
smiltene_eps,die_area_um2,1.6241e+06
smiltene_eps,excepted_endpoints,638
smiltene_eps,exceptions,6
smiltene_eps,hold_slack_ns,0.10068
smiltene_eps,max_delays_ns,24
smiltene_eps,period_ns,8.333
smiltene_eps,power_mw,71.8379
smiltene_eps,setup_slack_ns,1.15482
smiltene_eps,synth_cells,23654
smiltene_eps,timed_endpoints,17450
smiltene_eps,wire_length_um,1.26868e+06
smiltene_eps-rtl,bench_frames_per_second,450.7
smiltene_eps-rtl,bench_latency_cycles,8
smiltene_eps-rtl,cell_area_um2,463824
smiltene_eps-rtl,core_area_um2,1.56548e+06
smiltene_eps-rtl,die_area_um2,1.6241e+06
smiltene_eps-rtl,excepted_endpoints,830
smiltene_eps-rtl,exceptions,6
smiltene_eps-rtl,hold_slack_ns,0.136838
smiltene_eps-rtl,max_delays_ns,24
smiltene_eps-rtl,period_ns,8.333
smiltene_eps-rtl,power_mw,56.1385
smiltene_eps-rtl,setup_slack_ns,1.34751
smiltene_eps-rtl,synth_cells,23730
smiltene_eps-rtl,timed_endpoints,15706
smiltene_eps-rtl,wire_length_um,1.20584e+06
smiltene_eps_140,bench_frames_per_second,525.9
smiltene_eps_140,bench_latency_cycles,8
smiltene_eps_140,cell_area_um2,497039
smiltene_eps_140,core_area_um2,1.56548e+06
smiltene_eps_140,die_area_um2,1.6241e+06
smiltene_eps_140,excepted_endpoints,638
smiltene_eps_140,exceptions,6
smiltene_eps_140,hold_slack_ns,0.130909
smiltene_eps_140,max_delays_ns,24
smiltene_eps_140,period_ns,7.142
smiltene_eps_140,power_mw,83.7135
smiltene_eps_140,setup_slack_ns,0.436631
smiltene_eps_140,synth_cells,23807
smiltene_eps_140,timed_endpoints,17450
smiltene_eps_140,wire_length_um,1.31362e+06
smiltene_eps_140-rtl,bench_frames_per_second,525.9
smiltene_eps_140-rtl,bench_latency_cycles,8
smiltene_eps_140-rtl,cell_area_um2,465604
smiltene_eps_140-rtl,core_area_um2,1.56548e+06
smiltene_eps_140-rtl,die_area_um2,1.6241e+06
smiltene_eps_140-rtl,excepted_endpoints,830
smiltene_eps_140-rtl,exceptions,6
smiltene_eps_140-rtl,hold_slack_ns,0.127564
smiltene_eps_140-rtl,max_delays_ns,24
smiltene_eps_140-rtl,period_ns,7.142
smiltene_eps_140-rtl,power_mw,65.5779
smiltene_eps_140-rtl,setup_slack_ns,0.433602
smiltene_eps_140-rtl,synth_cells,23842
smiltene_eps_140-rtl,timed_endpoints,15706
smiltene_eps_140-rtl,wire_length_um,1.21749e+06
smiltene_eps_sp,bench_frames_per_second,450.7
smiltene_eps_sp,bench_latency_cycles,8
smiltene_eps_sp,cell_area_um2,471579
smiltene_eps_sp,core_area_um2,1.20037e+06
smiltene_eps_sp,die_area_um2,1.25177e+06
smiltene_eps_sp,excepted_endpoints,1048
smiltene_eps_sp,exceptions,6
smiltene_eps_sp,hold_slack_ns,0.123474
smiltene_eps_sp,max_delays_ns,24
smiltene_eps_sp,period_ns,8.333
smiltene_eps_sp,power_mw,54.5384
smiltene_eps_sp,setup_slack_ns,1.4
smiltene_eps_sp,synth_cells,24431
smiltene_eps_sp,timed_endpoints,16484
smiltene_eps_sp,wire_length_um,1.24432e+06
