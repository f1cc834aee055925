name,figure,value
lufira_gcr,bench_steady_from_ns,137800
lufira_gcr,bench_steady_to_ns,271138
lufira_gcr,bench_throughput_ksps,148500
lufira_gcr,cell_area_um2,1.6448e+06
lufira_gcr,core_area_um2,3.18132e+06
lufira_gcr,die_area_um2,3.40544e+06
lufira_gcr,excepted_endpoints,20832
lufira_gcr,exceptions,32
lufira_gcr,hold_slack_ns,0.048891
lufira_gcr,max_delays_ns,83.287
lufira_gcr,period_ns,6.25
lufira_gcr,power_mw,133.399
lufira_gcr,setup_slack_ns,0.495727
lufira_gcr,synth_cells,101471
lufira_gcr,timed_endpoints,63196
lufira_gcr,wire_length_um,4.37676e+06
