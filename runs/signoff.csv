name,figure,value
imp_top,bench_client_gbps,200
imp_top,bench_samebank_gbps,200
imp_top,cell_area_um2,21841.7
imp_top,core_area_um2,58786.9
imp_top,die_area_um2,59838.9
imp_top,excepted_endpoints,922
imp_top,exceptions,41
imp_top,hold_slack_ns,0.015318
imp_top,max_delays_ns,3.78286
imp_top,period_ns,0.64
imp_top,power_mw,135.444
imp_top,setup_slack_ns,0.011086
imp_top,synth_cells,111891
imp_top,timed_endpoints,119746
imp_top,wire_length_um,1.06989e+06
imp_top_eco1,bench_client_gbps,200
imp_top_eco1,bench_samebank_gbps,200
imp_top_eco1,cell_area_um2,18172
imp_top_eco1,core_area_um2,58773.8
imp_top_eco1,die_area_um2,59825.7
imp_top_eco1,excepted_endpoints,922
imp_top_eco1,exceptions,41
imp_top_eco1,hold_slack_ns,0.010341
imp_top_eco1,max_delays_ns,3.78286
imp_top_eco1,period_ns,0.64
imp_top_eco1,power_mw,205.556
imp_top_eco1,setup_slack_ns,0.02114
imp_top_eco1,synth_cells,91230
imp_top_eco1,timed_endpoints,109246
imp_top_eco1,wire_length_um,950023
