name,figure,value
gme_tile,bench_workload_cycles,9504
gme_tile,bench_workload_rbs,8
gme_tile,bench_workload_res,1152
gme_tile,cell_area_um2,4335.28
gme_tile,core_area_um2,7446.3
gme_tile,die_area_um2,7847.54
gme_tile,excepted_endpoints,0
gme_tile,exceptions,4
gme_tile,hold_slack_ns,0.00355
gme_tile,period_ns,1
gme_tile,power_mw,11.6405
gme_tile,setup_slack_ns,0.018659
gme_tile,synth_cells,28969
gme_tile,timed_endpoints,14314
gme_tile,wire_length_um,165213
gme_top,bench_workload_cycles,9504
gme_top,bench_workload_rbs,8
gme_top,bench_workload_res,1152
gme_top,cell_area_um2,4987.31
gme_top,core_area_um2,101365
gme_top,die_area_um2,104562
gme_top,excepted_endpoints,20
gme_top,exceptions,8
gme_top,hold_slack_ns,0.005109
gme_top,max_delays_ns,1.44112
gme_top,period_ns,1
gme_top,power_mw,142.898
gme_top,setup_slack_ns,0.011212
gme_top,synth_cells,24027
gme_top,timed_endpoints,37065
gme_top,wire_length_um,330288
gme_top,workload_cycles_per_schedule,1
