name,figure,value
dianthus,bench_load_from_ns,4140.5
dianthus,bench_load_to_ns,9561.5
dianthus,bench_window_cycles,160
dianthus,cell_area_um2,10470.9
dianthus,core_area_um2,31948
dianthus,die_area_um2,33511
dianthus,excepted_endpoints,3086
dianthus,exceptions,16
dianthus,hold_slack_ns,-0.024605
dianthus,max_delays_ns,11
dianthus,period_ns,1
dianthus,power_mw,73.5455
dianthus,setup_slack_ns,0.019035
dianthus,synth_cells,63021
dianthus,timed_endpoints,39711
dianthus,wire_length_um,417621
