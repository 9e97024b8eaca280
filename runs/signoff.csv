name,figure,value
cuatrix_iq,bench_cycles,3856
cuatrix_iq,bench_dispatch_per_cycle,6
cuatrix_iq,bench_issue_per_cycle,6
cuatrix_iq,bench_miss_reinserted,71
cuatrix_iq,cell_area_um2,17642.7
cuatrix_iq,core_area_um2,32674.9
cuatrix_iq,die_area_um2,34350.5
cuatrix_iq,excepted_endpoints,23882
cuatrix_iq,exceptions,9
cuatrix_iq,hold_slack_ns,0.002134
cuatrix_iq,max_delays_ns,24.952
cuatrix_iq,period_ns,0.952
cuatrix_iq,power_mw,195.95
cuatrix_iq,setup_slack_ns,0.010629
cuatrix_iq,synth_cells,105385
cuatrix_iq,timed_endpoints,59387
cuatrix_iq,wire_length_um,1.31325e+06
cuatrix_iq_eco,bench_cycles,3856
cuatrix_iq_eco,bench_dispatch_per_cycle,6
cuatrix_iq_eco,bench_issue_per_cycle,6
cuatrix_iq_eco,bench_miss_reinserted,71
cuatrix_iq_eco,cell_area_um2,17701.8
cuatrix_iq_eco,core_area_um2,32674.9
cuatrix_iq_eco,die_area_um2,34350.5
cuatrix_iq_eco,excepted_endpoints,23882
cuatrix_iq_eco,exceptions,9
cuatrix_iq_eco,hold_slack_ns,0.002427
cuatrix_iq_eco,max_delays_ns,24.952
cuatrix_iq_eco,period_ns,0.952
cuatrix_iq_eco,power_mw,197.805
cuatrix_iq_eco,setup_slack_ns,0.003598
cuatrix_iq_eco,synth_cells,105385
cuatrix_iq_eco,timed_endpoints,59387
cuatrix_iq_eco,wire_length_um,1.31641e+06
