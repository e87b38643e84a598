name,figure,value
ceb,bench_cycles,41882
ceb,bench_decisions_per_kcycle,1000
ceb,bench_words_per_kcycle,1000
ceb,cell_area_um2,1.11668e+06
ceb,core_area_um2,3.69405e+06
ceb,die_area_um2,3.77756e+06
ceb,excepted_endpoints,5148
ceb,exceptions,16
ceb,hold_slack_ns,0.050173
ceb,max_delays_ns,80.7
ceb,period_ns,8.7
ceb,power_mw,43.76
ceb,setup_slack_ns,0.402228
ceb,synth_cells,49401
ceb,timed_endpoints,42503
ceb,wire_length_um,3.90869e+06
