name,figure,value
gunnison_psb,bench_op_interval_cycles,2
gunnison_psb,bench_release_interval_cycles,2
gunnison_psb,bench_release_latency_cycles,5
gunnison_psb,cell_area_um2,7135.77
gunnison_psb,core_area_um2,27619.2
gunnison_psb,die_area_um2,28348
gunnison_psb,excepted_endpoints,17506
gunnison_psb,exceptions,20
gunnison_psb,hold_slack_ns,0.011709
gunnison_psb,max_delays_ns,13.611
gunnison_psb,period_ns,1.111
gunnison_psb,power_mw,37.93
gunnison_psb,setup_slack_ns,0.021904
gunnison_psb,synth_cells,36061
gunnison_psb,timed_endpoints,36304
gunnison_psb,wire_length_um,420879
gunnison_psb_c,bench_op_interval_cycles,2
gunnison_psb_c,bench_release_interval_cycles,2
gunnison_psb_c,bench_release_latency_cycles,5
gunnison_psb_c,cell_area_um2,7199.87
gunnison_psb_c,core_area_um2,22836.5
gunnison_psb_c,die_area_um2,23499.6
gunnison_psb_c,excepted_endpoints,17506
gunnison_psb_c,exceptions,20
gunnison_psb_c,hold_slack_ns,0.012857
gunnison_psb_c,max_delays_ns,13.611
gunnison_psb_c,period_ns,1.111
gunnison_psb_c,power_mw,37.8809
gunnison_psb_c,setup_slack_ns,0.04599
gunnison_psb_c,synth_cells,36061
gunnison_psb_c,timed_endpoints,36304
gunnison_psb_c,wire_length_um,402754
gunnison_psb_late_arm,bench_op_interval_cycles,2
gunnison_psb_late_arm,bench_release_interval_cycles,2
gunnison_psb_late_arm,bench_release_latency_cycles,5
gunnison_psb_late_arm,cell_area_um2,7109.47
gunnison_psb_late_arm,core_area_um2,27619.2
gunnison_psb_late_arm,die_area_um2,28348
gunnison_psb_late_arm,excepted_endpoints,17440
gunnison_psb_late_arm,exceptions,20
gunnison_psb_late_arm,hold_slack_ns,0.012275
gunnison_psb_late_arm,max_delays_ns,13.75
gunnison_psb_late_arm,period_ns,1.25
gunnison_psb_late_arm,power_mw,54.5475
gunnison_psb_late_arm,setup_slack_ns,0.05384
gunnison_psb_late_arm,synth_cells,37501
gunnison_psb_late_arm,timed_endpoints,36146
gunnison_psb_late_arm,wire_length_um,409272
