name,figure,value
smiltene_eps,bench_frames_per_second,450.7
smiltene_eps,bench_latency_cycles,8
smiltene_eps,cell_area_um2,477786
smiltene_eps,core_area_um2,1.56548e+06
smiltene_eps,die_area_um2,1.6241e+06
smiltene_eps,excepted_endpoints,628
smiltene_eps,exceptions,6
smiltene_eps,hold_slack_ns,0.119617
smiltene_eps,max_delays_ns,24
smiltene_eps,period_ns,8.333
smiltene_eps,power_mw,71.2789
smiltene_eps,setup_slack_ns,1.05242
smiltene_eps,synth_cells,23662
smiltene_eps,timed_endpoints,17416
smiltene_eps,wire_length_um,1.24901e+06
