kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 7848

[[goal]]
figure = "power_mw"
max = 10.47

[[goal]]
figure = "workload_extra_cycles"
value = "bench_workload_cycles - (8 * bench_workload_res + 36 * bench_workload_rbs)"
max = 0
