name,figure,value
dianthus,bench_load_from_ns,4140.5
dianthus,bench_load_to_ns,9561.5
dianthus,bench_window_cycles,160
dianthus,cell_area_um2,9425.33
dianthus,core_area_um2,31948
dianthus,die_area_um2,33511
dianthus,die_aspect,1
dianthus,excepted_endpoints,3482
dianthus,exceptions,16
dianthus,hold_slack_ns,0.00985
dianthus,max_delays_ns,11
dianthus,period_ns,1
dianthus,power_mw,70.5833
dianthus,setup_slack_ns,0.020701
dianthus,synth_cells,63021
dianthus,timed_endpoints,40107
dianthus,wire_length_um,417132
