name,figure,value
rbs_top,bench_peak_end_ns,594380
rbs_top,bench_peak_start_ns,578381
rbs_top,bench_placements_per_kcycle,1000
rbs_top,cell_area_um2,819022
rbs_top,core_area_um2,3.86948e+06
rbs_top,die_area_um2,3.9921e+06
rbs_top,excepted_endpoints,2068
rbs_top,exceptions,17
rbs_top,hold_slack_ns,0.061908
rbs_top,max_delays_ns,12
rbs_top,period_ns,8.333
rbs_top,power_mw,70.6321
rbs_top,setup_slack_ns,1.4683
rbs_top,synth_cells,31113
rbs_top,timed_endpoints,70574
rbs_top,wire_length_um,3.21188e+06
