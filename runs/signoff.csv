name,figure,value
lufira_gcr,bench_steady_from_ns,137800
lufira_gcr,bench_steady_to_ns,271138
lufira_gcr,bench_throughput_ksps,148500
lufira_gcr,cell_area_um2,1.70306e+06
lufira_gcr,core_area_um2,3.18132e+06
lufira_gcr,die_area_um2,3.40544e+06
lufira_gcr,excepted_endpoints,20056
lufira_gcr,exceptions,19
lufira_gcr,hold_slack_ns,0.077988
lufira_gcr,max_delays_ns,83.287
lufira_gcr,period_ns,6.25
lufira_gcr,power_mw,99.3118
lufira_gcr,setup_slack_ns,0.83137
lufira_gcr,synth_cells,105147
lufira_gcr,timed_endpoints,71116
lufira_gcr,wire_length_um,4.61438e+06
lufira_gcr-fast,bench_steady_from_ns,122955
lufira_gcr-fast,bench_steady_to_ns,241442
lufira_gcr-fast,bench_throughput_ksps,167049
lufira_gcr-fast,cell_area_um2,1.70306e+06
lufira_gcr-fast,core_area_um2,3.18132e+06
lufira_gcr-fast,die_area_um2,3.40544e+06
lufira_gcr-fast,excepted_endpoints,20056
lufira_gcr-fast,exceptions,19
lufira_gcr-fast,hold_slack_ns,0.077988
lufira_gcr-fast,max_delays_ns,82.592
lufira_gcr-fast,period_ns,5.555
lufira_gcr-fast,power_mw,111.739
lufira_gcr-fast,setup_slack_ns,0.13637
lufira_gcr-fast,synth_cells,105147
lufira_gcr-fast,timed_endpoints,71116
lufira_gcr-fast,wire_length_um,4.61438e+06
lufira_gcr_1_1,bench_steady_from_ns,137800
lufira_gcr_1_1,bench_steady_to_ns,271138
lufira_gcr_1_1,bench_throughput_ksps,148500
lufira_gcr_1_1,cell_area_um2,1.64547e+06
lufira_gcr_1_1,core_area_um2,3.18132e+06
lufira_gcr_1_1,die_area_um2,3.40544e+06
lufira_gcr_1_1,excepted_endpoints,20832
lufira_gcr_1_1,exceptions,32
lufira_gcr_1_1,hold_slack_ns,0.04761
lufira_gcr_1_1,max_delays_ns,83.287
lufira_gcr_1_1,period_ns,6.25
lufira_gcr_1_1,power_mw,133.406
lufira_gcr_1_1,setup_slack_ns,0.186821
lufira_gcr_1_1,synth_cells,101390
lufira_gcr_1_1,timed_endpoints,63196
lufira_gcr_1_1,wire_length_um,4.3913e+06
lufira_gcr_2_1,bench_steady_from_ns,137800
lufira_gcr_2_1,bench_steady_to_ns,271138
lufira_gcr_2_1,bench_throughput_ksps,148500
lufira_gcr_2_1,cell_area_um2,1.85307e+06
lufira_gcr_2_1,core_area_um2,3.18132e+06
lufira_gcr_2_1,die_area_um2,3.40544e+06
lufira_gcr_2_1,excepted_endpoints,20848
lufira_gcr_2_1,exceptions,31
lufira_gcr_2_1,hold_slack_ns,0.049724
lufira_gcr_2_1,max_delays_ns,83.287
lufira_gcr_2_1,period_ns,6.25
lufira_gcr_2_1,power_mw,105.097
lufira_gcr_2_1,setup_slack_ns,0.373602
lufira_gcr_2_1,synth_cells,102108
lufira_gcr_2_1,timed_endpoints,73678
lufira_gcr_2_1,wire_length_um,4.64982e+06
