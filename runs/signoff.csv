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
slice_hd,bench_cycles,12008
slice_hd,cell_area_um2,4670.73
slice_hd,core_area_um2,12389.1
slice_hd,die_area_um2,12884.9
slice_hd,excepted_endpoints,0
slice_hd,exceptions,2
slice_hd,hold_slack_ns,0.0042
slice_hd,period_ns,1
slice_hd,power_mw,20.9545
slice_hd,setup_slack_ns,0.078011
slice_hd,synth_cells,30666
slice_hd,timed_endpoints,19572
slice_hd,wire_length_um,154499
top,bench_active_channels,512
top,bench_cycles,20000
top,bench_output_words_per_cycle,1
top,bench_window_end_ns,29324
top,bench_window_start_ns,9324
top,cell_area_um2,5921.86
top,core_area_um2,133864
top,die_area_um2,135542
top,excepted_endpoints,0
top,exceptions,2
top,hold_slack_ns,0.005454
top,period_ns,1
top,power_mw,178.366
top,setup_slack_ns,0.013049
top,synth_cells,30267
top,timed_endpoints,25988
top,wire_length_um,348785
top_hd,bench_active_channels,512
top_hd,bench_cycles,20000
top_hd,bench_output_words_per_cycle,1
top_hd,bench_window_end_ns,29324
top_hd,bench_window_start_ns,9324
top_hd,cell_area_um2,5926.3
top_hd,core_area_um2,133864
top_hd,die_area_um2,135542
top_hd,excepted_endpoints,0
top_hd,exceptions,2
top_hd,hold_slack_ns,0.00482
top_hd,period_ns,1
top_hd,power_mw,186.437
top_hd,setup_slack_ns,0.013594
top_hd,synth_cells,30270
top_hd,timed_endpoints,25988
top_hd,wire_length_um,349946
