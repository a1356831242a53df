name,figure,value
mbf_part,bench_cycles,12043
mbf_part,bench_element_to_uplink_cycles,32
mbf_part,bench_line_start_cycles,24
mbf_part,bench_uplink_samples_per_kcycle,1000
mbf_part,cell_area_um2,5287.45
mbf_part,core_area_um2,11630.6
mbf_part,die_area_um2,12160
mbf_part,excepted_endpoints,896
mbf_part,exceptions,2
mbf_part,hold_slack_ns,0.010637
mbf_part,period_ns,0.833
mbf_part,power_mw,26.0335
mbf_part,setup_slack_ns,0.006144
mbf_part,synth_cells,29947
mbf_part,timed_endpoints,26664
mbf_part,wire_length_um,164433
mbf_tile,bench_cycles,12043
mbf_tile,bench_element_to_uplink_cycles,32
mbf_tile,bench_line_start_cycles,24
mbf_tile,bench_uplink_samples_per_kcycle,1000
mbf_tile,cell_area_um2,2491.37
mbf_tile,core_area_um2,110298
mbf_tile,die_area_um2,112200
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,1
mbf_tile,hold_slack_ns,0.006316
mbf_tile,period_ns,0.833
mbf_tile,power_mw,121.243
mbf_tile,setup_slack_ns,0.032001
mbf_tile,synth_cells,9506
mbf_tile,timed_endpoints,15844
mbf_tile,wire_length_um,265737
