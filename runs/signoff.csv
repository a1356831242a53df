name,figure,value
mbf_part,bench_cycles,12043
mbf_part,bench_element_to_uplink_cycles,32
mbf_part,bench_line_start_cycles,24
mbf_part,bench_uplink_samples_per_kcycle,1000
mbf_part,cell_area_um2,5006.39
mbf_part,core_area_um2,11630.6
mbf_part,die_area_um2,12160
mbf_part,excepted_endpoints,0
mbf_part,exceptions,1
mbf_part,hold_slack_ns,0.009317
mbf_part,period_ns,0.941
mbf_part,power_mw,67.159
mbf_part,setup_slack_ns,0.026929
mbf_part,synth_cells,29220
mbf_part,timed_endpoints,25126
mbf_part,wire_length_um,150822
