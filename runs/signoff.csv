name,figure,value
dianthus,bench_load_from_ns,4140.5
dianthus,bench_load_to_ns,9561.5
dianthus,bench_window_cycles,160
dianthus,cell_area_um2,9431.13
dianthus,core_area_um2,31948
dianthus,die_area_um2,33511
dianthus,die_aspect,1
dianthus,excepted_endpoints,3478
dianthus,exceptions,16
dianthus,hold_slack_ns,0.009555
dianthus,max_delays_ns,11
dianthus,period_ns,1
dianthus,power_mw,60.003
dianthus,setup_slack_ns,0.031121
dianthus,synth_cells,63043
dianthus,timed_endpoints,40121
dianthus,wire_length_um,417288
