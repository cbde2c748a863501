include = "signoff/gme_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gme_top/1_synth.v"
odb = "build/gme_top/6_final.odb"
gds = "build/gme_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "gme_tile"
lef = "build/gme_tile/views/gme_tile.lef"
gds = "build/gme_tile/6_final.gds"
lib = { slow = "build/gme_tile/views/gme_tile_ss.lib", typical = "build/gme_tile/views/gme_tile_tt.lib", fast = "build/gme_tile/views/gme_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and passes the two-stage reset synchronizer"

# ports that the locked limits leave out of mode func
[[timing.port]]
name = "core_clk"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
