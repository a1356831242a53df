name,figure,value
mbf_part,bench_cycles,12043
mbf_part,bench_element_to_uplink_cycles,32
mbf_part,bench_line_start_cycles,24
mbf_part,bench_uplink_samples_per_kcycle,1000
mbf_part,cell_area_um2,5287.95
mbf_part,core_area_um2,11630.6
mbf_part,die_area_um2,12160
mbf_part,excepted_endpoints,896
mbf_part,exceptions,2
mbf_part,hold_slack_ns,0.011741
mbf_part,period_ns,0.941
mbf_part,power_mw,23.0008
mbf_part,setup_slack_ns,0.012347
mbf_part,synth_cells,29193
mbf_part,timed_endpoints,26664
mbf_part,wire_length_um,155733
mbf_tile,bench_cycles,12043
mbf_tile,bench_element_to_uplink_cycles,32
mbf_tile,bench_line_start_cycles,24
mbf_tile,bench_uplink_samples_per_kcycle,1000
mbf_tile,cell_area_um2,2505.37
mbf_tile,core_area_um2,110298
mbf_tile,die_area_um2,112200
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,1
mbf_tile,hold_slack_ns,0.004178
mbf_tile,period_ns,0.941
mbf_tile,power_mw,107.775
mbf_tile,setup_slack_ns,0.041935
mbf_tile,synth_cells,9171
mbf_tile,timed_endpoints,15838
mbf_tile,wire_length_um,264069
mbf_tile-eco,bench_cycles,12043
mbf_tile-eco,bench_element_to_uplink_cycles,32
mbf_tile-eco,bench_line_start_cycles,24
mbf_tile-eco,bench_uplink_samples_per_kcycle,1000
mbf_tile-eco,cell_area_um2,2505.37
mbf_tile-eco,core_area_um2,110298
mbf_tile-eco,die_area_um2,112200
mbf_tile-eco,excepted_endpoints,0
mbf_tile-eco,exceptions,1
mbf_tile-eco,hold_slack_ns,0.004178
mbf_tile-eco,period_ns,0.941
mbf_tile-eco,power_mw,107.776
mbf_tile-eco,setup_slack_ns,0.041936
mbf_tile-eco,synth_cells,9145
mbf_tile-eco,timed_endpoints,15842
mbf_tile-eco,wire_length_um,264212
