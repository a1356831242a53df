name,figure,value
mbf_part,bench_cycles,12043
mbf_part,bench_element_to_uplink_cycles,32
mbf_part,bench_line_start_cycles,24
mbf_part,bench_uplink_samples_per_kcycle,1000
mbf_part,cell_area_um2,5010.01
mbf_part,core_area_um2,11630.6
mbf_part,die_area_um2,12160
mbf_part,excepted_endpoints,0
mbf_part,exceptions,1
mbf_part,hold_slack_ns,0.008693
mbf_part,period_ns,0.941
mbf_part,power_mw,57.5628
mbf_part,setup_slack_ns,0.019889
mbf_part,synth_cells,29220
mbf_part,timed_endpoints,25126
mbf_part,wire_length_um,150513
mbf_part-eco,bench_cycles,12043
mbf_part-eco,bench_element_to_uplink_cycles,32
mbf_part-eco,bench_line_start_cycles,24
mbf_part-eco,bench_uplink_samples_per_kcycle,1000
mbf_part-eco,cell_area_um2,5086.61
mbf_part-eco,core_area_um2,11630.6
mbf_part-eco,die_area_um2,12160
mbf_part-eco,excepted_endpoints,0
mbf_part-eco,exceptions,1
mbf_part-eco,hold_slack_ns,0.009085
mbf_part-eco,period_ns,0.941
mbf_part-eco,power_mw,57.6883
mbf_part-eco,setup_slack_ns,0.019953
mbf_part-eco,synth_cells,29098
mbf_part-eco,timed_endpoints,25640
mbf_part-eco,wire_length_um,159773
mbf_tile,bench_cycles,12043
mbf_tile,bench_element_to_uplink_cycles,32
mbf_tile,bench_line_start_cycles,24
mbf_tile,bench_uplink_samples_per_kcycle,1000
mbf_tile,cell_area_um2,2381
mbf_tile,core_area_um2,110298
mbf_tile,die_area_um2,112200
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,1
mbf_tile,hold_slack_ns,0.009045
mbf_tile,period_ns,0.941
mbf_tile,power_mw,253.704
mbf_tile,setup_slack_ns,0.053643
mbf_tile,synth_cells,9221
mbf_tile,timed_endpoints,15632
mbf_tile,wire_length_um,257935
mbf_tile-eco,bench_cycles,12043
mbf_tile-eco,bench_element_to_uplink_cycles,32
mbf_tile-eco,bench_line_start_cycles,24
mbf_tile-eco,bench_uplink_samples_per_kcycle,1000
mbf_tile-eco,cell_area_um2,2381
mbf_tile-eco,core_area_um2,110298
mbf_tile-eco,die_area_um2,112200
mbf_tile-eco,excepted_endpoints,0
mbf_tile-eco,exceptions,1
mbf_tile-eco,hold_slack_ns,0.009045
mbf_tile-eco,period_ns,0.941
mbf_tile-eco,power_mw,254.206
mbf_tile-eco,setup_slack_ns,0.053643
mbf_tile-eco,synth_cells,9221
mbf_tile-eco,timed_endpoints,15632
mbf_tile-eco,wire_length_um,257935
