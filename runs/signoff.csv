name,figure,value
slice,bench_cycles,12008
slice,cell_area_um2,4316.53
slice,core_area_um2,12389.1
slice,die_area_um2,12884.9
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.005826
slice,period_ns,1
slice,power_mw,19.9479
slice,setup_slack_ns,0.061614
slice,synth_cells,28364
slice,timed_endpoints,18206
slice,wire_length_um,143092
