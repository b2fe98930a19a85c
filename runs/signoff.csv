name,figure,value
rbs_top-120,bench_peak_end_ns,594380
rbs_top-120,bench_peak_start_ns,578381
rbs_top-120,bench_placements_per_kcycle,1000
rbs_top-120,cell_area_um2,819022
rbs_top-120,core_area_um2,3.86948e+06
rbs_top-120,die_area_um2,3.9921e+06
rbs_top-120,excepted_endpoints,2068
rbs_top-120,exceptions,17
rbs_top-120,hold_slack_ns,0.061908
rbs_top-120,max_delays_ns,12
rbs_top-120,period_ns,8.333
rbs_top-120,power_mw,70.6321
rbs_top-120,setup_slack_ns,1.4683
rbs_top-120,synth_cells,31113
rbs_top-120,timed_endpoints,70574
rbs_top-120,wire_length_um,3.21188e+06
rbs_top-120-access-error,bench_peak_end_ns,594380
rbs_top-120-access-error,bench_peak_start_ns,578381
rbs_top-120-access-error,bench_placements_per_kcycle,1000
rbs_top-120-access-error,cell_area_um2,827686
rbs_top-120-access-error,core_area_um2,3.86948e+06
rbs_top-120-access-error,die_area_um2,3.9921e+06
rbs_top-120-access-error,excepted_endpoints,2068
rbs_top-120-access-error,exceptions,17
rbs_top-120-access-error,hold_slack_ns,0.062198
rbs_top-120-access-error,max_delays_ns,12
rbs_top-120-access-error,period_ns,8.333
rbs_top-120-access-error,power_mw,70.6768
rbs_top-120-access-error,setup_slack_ns,1.46843
rbs_top-120-access-error,synth_cells,31205
rbs_top-120-access-error,timed_endpoints,70598
rbs_top-120-access-error,wire_length_um,3.2285e+06
rbs_top-120-fixes,bench_peak_end_ns,594380
rbs_top-120-fixes,bench_peak_start_ns,578381
rbs_top-120-fixes,bench_placements_per_kcycle,1000
rbs_top-120-fixes,cell_area_um2,847443
rbs_top-120-fixes,core_area_um2,3.86948e+06
rbs_top-120-fixes,die_area_um2,3.9921e+06
rbs_top-120-fixes,excepted_endpoints,2084
rbs_top-120-fixes,exceptions,17
rbs_top-120-fixes,hold_slack_ns,0.024244
rbs_top-120-fixes,max_delays_ns,12
rbs_top-120-fixes,period_ns,8.333
rbs_top-120-fixes,power_mw,71.533
rbs_top-120-fixes,setup_slack_ns,1.4596
rbs_top-120-fixes,synth_cells,31613
rbs_top-120-fixes,timed_endpoints,72682
rbs_top-120-fixes,wire_length_um,3.2942e+06
rbs_top-120-spares,bench_peak_end_ns,594380
rbs_top-120-spares,bench_peak_start_ns,578381
rbs_top-120-spares,bench_placements_per_kcycle,1000
rbs_top-120-spares,cell_area_um2,827686
rbs_top-120-spares,core_area_um2,3.86948e+06
rbs_top-120-spares,die_area_um2,3.9921e+06
rbs_top-120-spares,excepted_endpoints,2068
rbs_top-120-spares,exceptions,17
rbs_top-120-spares,hold_slack_ns,0.062198
rbs_top-120-spares,max_delays_ns,12
rbs_top-120-spares,period_ns,8.333
rbs_top-120-spares,power_mw,70.6749
rbs_top-120-spares,setup_slack_ns,1.46843
rbs_top-120-spares,synth_cells,31040
rbs_top-120-spares,timed_endpoints,70574
rbs_top-120-spares,wire_length_um,3.22465e+06
rbs_top-120-square,bench_peak_end_ns,594380
rbs_top-120-square,bench_peak_start_ns,578381
rbs_top-120-square,bench_placements_per_kcycle,1000
rbs_top-120-square,cell_area_um2,830480
rbs_top-120-square,core_area_um2,3.8741e+06
rbs_top-120-square,die_area_um2,3.98721e+06
rbs_top-120-square,excepted_endpoints,2068
rbs_top-120-square,exceptions,17
rbs_top-120-square,hold_slack_ns,0.059143
rbs_top-120-square,max_delays_ns,12
rbs_top-120-square,period_ns,8.333
rbs_top-120-square,power_mw,71.0305
rbs_top-120-square,setup_slack_ns,0.901196
rbs_top-120-square,synth_cells,31715
rbs_top-120-square,timed_endpoints,70624
rbs_top-120-square,wire_length_um,3.18651e+06
rbs_top-120-square-fixes,bench_peak_end_ns,594380
rbs_top-120-square-fixes,bench_peak_start_ns,578381
rbs_top-120-square-fixes,bench_placements_per_kcycle,1000
rbs_top-120-square-fixes,cell_area_um2,862424
rbs_top-120-square-fixes,core_area_um2,3.8741e+06
rbs_top-120-square-fixes,die_area_um2,3.98721e+06
rbs_top-120-square-fixes,excepted_endpoints,2084
rbs_top-120-square-fixes,exceptions,17
rbs_top-120-square-fixes,hold_slack_ns,0.018529
rbs_top-120-square-fixes,max_delays_ns,12
rbs_top-120-square-fixes,period_ns,8.333
rbs_top-120-square-fixes,power_mw,72.2171
rbs_top-120-square-fixes,setup_slack_ns,1.46671
rbs_top-120-square-fixes,synth_cells,32224
rbs_top-120-square-fixes,timed_endpoints,72704
rbs_top-120-square-fixes,wire_length_um,3.35122e+06
rbs_top-120-square-v1,bench_peak_end_ns,594380
rbs_top-120-square-v1,bench_peak_start_ns,578381
rbs_top-120-square-v1,bench_placements_per_kcycle,1000
rbs_top-120-square-v1,cell_area_um2,826220
rbs_top-120-square-v1,core_area_um2,3.8741e+06
rbs_top-120-square-v1,die_area_um2,3.98721e+06
rbs_top-120-square-v1,excepted_endpoints,2068
rbs_top-120-square-v1,exceptions,17
rbs_top-120-square-v1,hold_slack_ns,0.059266
rbs_top-120-square-v1,max_delays_ns,12
rbs_top-120-square-v1,period_ns,8.333
rbs_top-120-square-v1,power_mw,70.944
rbs_top-120-square-v1,setup_slack_ns,1.48167
rbs_top-120-square-v1,synth_cells,31104
rbs_top-120-square-v1,timed_endpoints,70636
rbs_top-120-square-v1,wire_length_um,3.26155e+06
rbs_top-120-status,bench_peak_end_ns,594380
rbs_top-120-status,bench_peak_start_ns,578381
rbs_top-120-status,bench_placements_per_kcycle,1000
rbs_top-120-status,cell_area_um2,819577
rbs_top-120-status,core_area_um2,3.86948e+06
rbs_top-120-status,die_area_um2,3.9921e+06
rbs_top-120-status,excepted_endpoints,2068
rbs_top-120-status,exceptions,17
rbs_top-120-status,hold_slack_ns,0.061967
rbs_top-120-status,max_delays_ns,12
rbs_top-120-status,period_ns,8.333
rbs_top-120-status,power_mw,70.6693
rbs_top-120-status,setup_slack_ns,1.46826
rbs_top-120-status,synth_cells,31040
rbs_top-120-status,timed_endpoints,70574
rbs_top-120-status,wire_length_um,3.21914e+06
rbs_top-150,bench_peak_end_ns,475409
rbs_top-150,bench_peak_start_ns,462610
rbs_top-150,bench_placements_per_kcycle,1000
rbs_top-150,cell_area_um2,823625
rbs_top-150,core_area_um2,3.86948e+06
rbs_top-150,die_area_um2,3.9921e+06
rbs_top-150,excepted_endpoints,2068
rbs_top-150,exceptions,17
rbs_top-150,hold_slack_ns,0.042053
rbs_top-150,max_delays_ns,9.6
rbs_top-150,period_ns,6.666
rbs_top-150,power_mw,89.8721
rbs_top-150,setup_slack_ns,0.108595
rbs_top-150,synth_cells,31021
rbs_top-150,timed_endpoints,70578
rbs_top-150,wire_length_um,3.17568e+06
rbs_top-150-access-error,bench_peak_end_ns,475409
rbs_top-150-access-error,bench_peak_start_ns,462610
rbs_top-150-access-error,bench_placements_per_kcycle,1000
rbs_top-150-access-error,cell_area_um2,832289
rbs_top-150-access-error,core_area_um2,3.86948e+06
rbs_top-150-access-error,die_area_um2,3.9921e+06
rbs_top-150-access-error,excepted_endpoints,2068
rbs_top-150-access-error,exceptions,17
rbs_top-150-access-error,hold_slack_ns,0.042476
rbs_top-150-access-error,max_delays_ns,9.6
rbs_top-150-access-error,period_ns,6.666
rbs_top-150-access-error,power_mw,89.9049
rbs_top-150-access-error,setup_slack_ns,0.108598
rbs_top-150-access-error,synth_cells,31098
rbs_top-150-access-error,timed_endpoints,70602
rbs_top-150-access-error,wire_length_um,3.19329e+06
rbs_top-150-fixes,bench_peak_end_ns,475409
rbs_top-150-fixes,bench_peak_start_ns,462610
rbs_top-150-fixes,bench_placements_per_kcycle,1000
rbs_top-150-fixes,cell_area_um2,852953
rbs_top-150-fixes,core_area_um2,3.86948e+06
rbs_top-150-fixes,die_area_um2,3.9921e+06
rbs_top-150-fixes,excepted_endpoints,2084
rbs_top-150-fixes,exceptions,17
rbs_top-150-fixes,hold_slack_ns,0.060011
rbs_top-150-fixes,max_delays_ns,9.6
rbs_top-150-fixes,period_ns,6.666
rbs_top-150-fixes,power_mw,89.9646
rbs_top-150-fixes,setup_slack_ns,0.142434
rbs_top-150-fixes,synth_cells,31540
rbs_top-150-fixes,timed_endpoints,72686
rbs_top-150-fixes,wire_length_um,3.2385e+06
rbs_top-150-spares,bench_peak_end_ns,475409
rbs_top-150-spares,bench_peak_start_ns,462610
rbs_top-150-spares,bench_placements_per_kcycle,1000
rbs_top-150-spares,cell_area_um2,832289
rbs_top-150-spares,core_area_um2,3.86948e+06
rbs_top-150-spares,die_area_um2,3.9921e+06
rbs_top-150-spares,excepted_endpoints,2068
rbs_top-150-spares,exceptions,17
rbs_top-150-spares,hold_slack_ns,0.042483
rbs_top-150-spares,max_delays_ns,9.6
rbs_top-150-spares,period_ns,6.666
rbs_top-150-spares,power_mw,89.9098
rbs_top-150-spares,setup_slack_ns,0.108594
rbs_top-150-spares,synth_cells,31020
rbs_top-150-spares,timed_endpoints,70578
rbs_top-150-spares,wire_length_um,3.18863e+06
rbs_top-150-square,bench_peak_end_ns,475409
rbs_top-150-square,bench_peak_start_ns,462610
rbs_top-150-square,bench_placements_per_kcycle,1000
rbs_top-150-square,cell_area_um2,834822
rbs_top-150-square,core_area_um2,3.8741e+06
rbs_top-150-square,die_area_um2,3.98721e+06
rbs_top-150-square,excepted_endpoints,2068
rbs_top-150-square,exceptions,17
rbs_top-150-square,hold_slack_ns,0.037914
rbs_top-150-square,max_delays_ns,9.6
rbs_top-150-square,period_ns,6.666
rbs_top-150-square,power_mw,88.8181
rbs_top-150-square,setup_slack_ns,0.102772
rbs_top-150-square,synth_cells,31058
rbs_top-150-square,timed_endpoints,70614
rbs_top-150-square,wire_length_um,3.19896e+06
rbs_top-150-square-fixes,bench_peak_end_ns,475409
rbs_top-150-square-fixes,bench_peak_start_ns,462610
rbs_top-150-square-fixes,bench_placements_per_kcycle,1000
rbs_top-150-square-fixes,cell_area_um2,855620
rbs_top-150-square-fixes,core_area_um2,3.8741e+06
rbs_top-150-square-fixes,die_area_um2,3.98721e+06
rbs_top-150-square-fixes,excepted_endpoints,2084
rbs_top-150-square-fixes,exceptions,17
rbs_top-150-square-fixes,hold_slack_ns,0.063167
rbs_top-150-square-fixes,max_delays_ns,9.6
rbs_top-150-square-fixes,period_ns,6.666
rbs_top-150-square-fixes,power_mw,89.8966
rbs_top-150-square-fixes,setup_slack_ns,0.151148
rbs_top-150-square-fixes,synth_cells,31500
rbs_top-150-square-fixes,timed_endpoints,72698
rbs_top-150-square-fixes,wire_length_um,3.30621e+06
rbs_top-150-status,bench_peak_end_ns,475409
rbs_top-150-status,bench_peak_start_ns,462610
rbs_top-150-status,bench_placements_per_kcycle,1000
rbs_top-150-status,cell_area_um2,824180
rbs_top-150-status,core_area_um2,3.86948e+06
rbs_top-150-status,die_area_um2,3.9921e+06
rbs_top-150-status,excepted_endpoints,2068
rbs_top-150-status,exceptions,17
rbs_top-150-status,hold_slack_ns,0.042228
rbs_top-150-status,max_delays_ns,9.6
rbs_top-150-status,period_ns,6.666
rbs_top-150-status,power_mw,89.9038
rbs_top-150-status,setup_slack_ns,0.108594
rbs_top-150-status,synth_cells,31020
rbs_top-150-status,timed_endpoints,70578
rbs_top-150-status,wire_length_um,3.18331e+06
