name,figure,value
dianthus,bench_load_from_ns,4140.5
dianthus,bench_load_to_ns,9560.5
dianthus,bench_window_cycles,160
dianthus,cell_area_um2,8071.36
dianthus,core_area_um2,28934
dianthus,die_area_um2,30422.3
dianthus,die_aspect,1
dianthus,excepted_endpoints,3792
dianthus,exceptions,16
dianthus,hold_slack_ns,0.009315
dianthus,max_delays_ns,11
dianthus,period_ns,1
dianthus,power_mw,58.2629
dianthus,setup_slack_ns,0.022094
dianthus,synth_cells,42092
dianthus,timed_endpoints,40659
dianthus,wire_length_um,390098
