name,figure,value
gme_tile,bench_workload_cycles,9504
gme_tile,bench_workload_rbs,8
gme_tile,bench_workload_res,1152
gme_tile,cell_area_um2,4335.28
gme_tile,core_area_um2,7446.3
gme_tile,die_area_um2,7847.54
gme_tile,excepted_endpoints,0
gme_tile,exceptions,4
gme_tile,hold_slack_ns,0.00378
gme_tile,period_ns,1
gme_tile,power_mw,11.642
gme_tile,setup_slack_ns,0.01748
gme_tile,synth_cells,28969
gme_tile,timed_endpoints,14314
gme_tile,wire_length_um,165215
gme_top,bench_workload_cycles,9504
gme_top,bench_workload_rbs,8
gme_top,bench_workload_res,1152
gme_top,cell_area_um2,4911.78
gme_top,core_area_um2,101365
gme_top,die_area_um2,104562
gme_top,excepted_endpoints,16
gme_top,exceptions,8
gme_top,hold_slack_ns,0.005468
gme_top,max_delays_ns,1.41997
gme_top,period_ns,1
gme_top,power_mw,142.488
gme_top,setup_slack_ns,0.011977
gme_top,synth_cells,23846
gme_top,timed_endpoints,36921
gme_top,wire_length_um,325112
gme_top,workload_cycles_per_schedule,1
gme_top_eco,bench_workload_cycles,9504
gme_top_eco,bench_workload_rbs,8
gme_top_eco,bench_workload_res,1152
gme_top_eco,cell_area_um2,4938.83
gme_top_eco,core_area_um2,101365
gme_top_eco,die_area_um2,104562
gme_top_eco,excepted_endpoints,16
gme_top_eco,exceptions,8
gme_top_eco,hold_slack_ns,0.005163
gme_top_eco,max_delays_ns,1.41532
gme_top_eco,period_ns,1
gme_top_eco,power_mw,142.517
gme_top_eco,setup_slack_ns,0.008748
gme_top_eco,synth_cells,24011
gme_top_eco,timed_endpoints,37049
gme_top_eco,wire_length_um,328560
gme_top_eco,workload_cycles_per_schedule,1
