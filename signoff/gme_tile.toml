include = "signoff/gme_tile.limits.toml"
design = "designs/gme_tile.json"
patience = 2

[files]
synth = "build/gme_tile/1_synth.v"
odb = "build/gme_tile/6_final.odb"
gds = "build/gme_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gme_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

# The tile's clock gates take scan_en as their test enable, and test_mode
# stays a port so that every level has the same test pins.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a test pin of every level; the tile's clock gates are enabled in shift by scan_en alone"

# the top's corner-turn and Gram SRAMs, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x64"

# the tile on its own, against a reference model of its ports
[[extra_bench]]
top = "gme_tile_tb"
files = ["tb/gme_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mf", "+test=gram", "+test=mixed", "+test=regfile", "+test=reset", "+test=extremes"]

# the tile's own port budgets (derived in constraints/gme_tile/flow.sdc)
[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_ns = [-0.021, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "chain_out_*"
modes = ["func"]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
