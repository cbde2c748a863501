name,figure,value
gme_tile,bench_workload_cycles,9504
gme_tile,bench_workload_rbs,8
gme_tile,bench_workload_res,1152
gme_tile,cell_area_um2,4167.55
gme_tile,core_area_um2,7446.3
gme_tile,die_area_um2,7847.54
gme_tile,excepted_endpoints,0
gme_tile,exceptions,4
gme_tile,hold_slack_ns,0.00532
gme_tile,period_ns,1
gme_tile,power_mw,9.84728
gme_tile,setup_slack_ns,0.024249
gme_tile,synth_cells,28838
gme_tile,timed_endpoints,13810
gme_tile,wire_length_um,158055
gme_tile,workload_extra_cycles,0
gme_top,bench_workload_cycles,9504
gme_top,bench_workload_rbs,8
gme_top,bench_workload_res,1152
gme_top,cell_area_um2,6132.03
gme_top,core_area_um2,101365
gme_top,die_area_um2,104562
gme_top,excepted_endpoints,20
gme_top,exceptions,8
gme_top,hold_slack_ns,0.012767
gme_top,max_delays_ns,1.42716
gme_top,period_ns,1
gme_top,power_mw,114.33
gme_top,setup_slack_ns,0.004515
gme_top,synth_cells,26373
gme_top,timed_endpoints,41873
gme_top,wire_length_um,345799
gme_top,workload_cycles_per_schedule,1
gme_top,workload_extra_cycles,0
