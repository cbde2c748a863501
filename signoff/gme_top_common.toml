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
lef = "$tile_views/gme_tile.lef"
gds = "build/gme_tile/6_final.gds"
lib = { slow = "$tile_views/gme_tile_ss.lib", typical = "$tile_views/gme_tile_tt.lib", fast = "$tile_views/gme_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis"

# The stitched chains drive every tile's scan_in, which the RTL ties to 0.
# [[inserted]] ports takes only top ports, so these pins are held at 0 instead.
# Nothing of mode func is lost: the tile's own equiv and rtl prove its outputs
# and registers independent of scan_in while scan_en and test_mode are 0, and
# this level proves the tiles' scan_en and test_mode pins equal to those ports.
[[inserted]]
hold = { "gme_tile/scan_in*" = 0 }
stage = "layout"
reason = "scan stitching drives the tile scan_in pins, which the tile reads only while scan_en is 1"

[[allow]]
what = "constant_output"
names = ["m_mf_tdata[56]", "m_mf_tdata[57]", "m_mf_tdata[58]", "m_mf_tdata[59]",
         "m_mf_tdata[60]", "m_mf_tdata[61]", "m_mf_tdata[62]", "m_mf_tdata[63]"]
reason = "the interface gives these bits as 0 on every m_mf beat: 'tdata[63:56] 0' for a result (Interface, Matched-filter output) and 'tdata[63:48] 0 in a response' (Interface, Configuration)"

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

# The chip feeds the mesh from bumps over the block, VDD and VSS in rows of
# their own, 43.2 um apart along a row and 47 um from one row of a rail to the
# next. Each bump is taken as three points along the M9 strap under its 16 um
# pad. The chip's bump map must match these positions.
[power]
sources.VDD = [
  ["M9", 18.36, 6.0], ["M9", 18.36, 12.0], ["M9", 18.36, 18.0],
  ["M9", 61.56, 6.0], ["M9", 61.56, 12.0], ["M9", 61.56, 18.0],
  ["M9", 104.76, 6.0], ["M9", 104.76, 12.0], ["M9", 104.76, 18.0],
  ["M9", 147.96, 6.0], ["M9", 147.96, 12.0], ["M9", 147.96, 18.0],
  ["M9", 191.16, 6.0], ["M9", 191.16, 12.0], ["M9", 191.16, 18.0],
  ["M9", 234.36, 6.0], ["M9", 234.36, 12.0], ["M9", 234.36, 18.0],
  ["M9", 277.56, 6.0], ["M9", 277.56, 12.0], ["M9", 277.56, 18.0],
  ["M9", 320.76, 6.0], ["M9", 320.76, 12.0], ["M9", 320.76, 18.0],
  ["M9", 363.96, 6.0], ["M9", 363.96, 12.0], ["M9", 363.96, 18.0],
  ["M9", 407.16, 6.0], ["M9", 407.16, 12.0], ["M9", 407.16, 18.0],
  ["M9", 450.36, 6.0], ["M9", 450.36, 12.0], ["M9", 450.36, 18.0],
  ["M9", 493.56, 6.0], ["M9", 493.56, 12.0], ["M9", 493.56, 18.0],
  ["M9", 536.76, 6.0], ["M9", 536.76, 12.0], ["M9", 536.76, 18.0],
  ["M9", 18.36, 53.0], ["M9", 18.36, 59.0], ["M9", 18.36, 65.0],
  ["M9", 61.56, 53.0], ["M9", 61.56, 59.0], ["M9", 61.56, 65.0],
  ["M9", 104.76, 53.0], ["M9", 104.76, 59.0], ["M9", 104.76, 65.0],
  ["M9", 147.96, 53.0], ["M9", 147.96, 59.0], ["M9", 147.96, 65.0],
  ["M9", 191.16, 53.0], ["M9", 191.16, 59.0], ["M9", 191.16, 65.0],
  ["M9", 234.36, 53.0], ["M9", 234.36, 59.0], ["M9", 234.36, 65.0],
  ["M9", 277.56, 53.0], ["M9", 277.56, 59.0], ["M9", 277.56, 65.0],
  ["M9", 320.76, 53.0], ["M9", 320.76, 59.0], ["M9", 320.76, 65.0],
  ["M9", 363.96, 53.0], ["M9", 363.96, 59.0], ["M9", 363.96, 65.0],
  ["M9", 407.16, 53.0], ["M9", 407.16, 59.0], ["M9", 407.16, 65.0],
  ["M9", 450.36, 53.0], ["M9", 450.36, 59.0], ["M9", 450.36, 65.0],
  ["M9", 493.56, 53.0], ["M9", 493.56, 59.0], ["M9", 493.56, 65.0],
  ["M9", 536.76, 53.0], ["M9", 536.76, 59.0], ["M9", 536.76, 65.0],
  ["M9", 18.36, 100.0], ["M9", 18.36, 106.0], ["M9", 18.36, 112.0],
  ["M9", 61.56, 100.0], ["M9", 61.56, 106.0], ["M9", 61.56, 112.0],
  ["M9", 104.76, 100.0], ["M9", 104.76, 106.0], ["M9", 104.76, 112.0],
  ["M9", 147.96, 100.0], ["M9", 147.96, 106.0], ["M9", 147.96, 112.0],
  ["M9", 191.16, 100.0], ["M9", 191.16, 106.0], ["M9", 191.16, 112.0],
  ["M9", 234.36, 100.0], ["M9", 234.36, 106.0], ["M9", 234.36, 112.0],
  ["M9", 277.56, 100.0], ["M9", 277.56, 106.0], ["M9", 277.56, 112.0],
  ["M9", 320.76, 100.0], ["M9", 320.76, 106.0], ["M9", 320.76, 112.0],
  ["M9", 363.96, 100.0], ["M9", 363.96, 106.0], ["M9", 363.96, 112.0],
  ["M9", 407.16, 100.0], ["M9", 407.16, 106.0], ["M9", 407.16, 112.0],
  ["M9", 450.36, 100.0], ["M9", 450.36, 106.0], ["M9", 450.36, 112.0],
  ["M9", 493.56, 100.0], ["M9", 493.56, 106.0], ["M9", 493.56, 112.0],
  ["M9", 536.76, 100.0], ["M9", 536.76, 106.0], ["M9", 536.76, 112.0],
  ["M9", 18.36, 147.0], ["M9", 18.36, 153.0], ["M9", 18.36, 159.0],
  ["M9", 61.56, 147.0], ["M9", 61.56, 153.0], ["M9", 61.56, 159.0],
  ["M9", 104.76, 147.0], ["M9", 104.76, 153.0], ["M9", 104.76, 159.0],
  ["M9", 147.96, 147.0], ["M9", 147.96, 153.0], ["M9", 147.96, 159.0],
  ["M9", 191.16, 147.0], ["M9", 191.16, 153.0], ["M9", 191.16, 159.0],
  ["M9", 234.36, 147.0], ["M9", 234.36, 153.0], ["M9", 234.36, 159.0],
  ["M9", 277.56, 147.0], ["M9", 277.56, 153.0], ["M9", 277.56, 159.0],
  ["M9", 320.76, 147.0], ["M9", 320.76, 153.0], ["M9", 320.76, 159.0],
  ["M9", 363.96, 147.0], ["M9", 363.96, 153.0], ["M9", 363.96, 159.0],
  ["M9", 407.16, 147.0], ["M9", 407.16, 153.0], ["M9", 407.16, 159.0],
  ["M9", 450.36, 147.0], ["M9", 450.36, 153.0], ["M9", 450.36, 159.0],
  ["M9", 493.56, 147.0], ["M9", 493.56, 153.0], ["M9", 493.56, 159.0],
  ["M9", 536.76, 147.0], ["M9", 536.76, 153.0], ["M9", 536.76, 159.0]
]
sources.VSS = [
  ["M9", 29.16, 29.5], ["M9", 29.16, 35.5], ["M9", 29.16, 41.5],
  ["M9", 72.36, 29.5], ["M9", 72.36, 35.5], ["M9", 72.36, 41.5],
  ["M9", 115.56, 29.5], ["M9", 115.56, 35.5], ["M9", 115.56, 41.5],
  ["M9", 158.76, 29.5], ["M9", 158.76, 35.5], ["M9", 158.76, 41.5],
  ["M9", 201.96, 29.5], ["M9", 201.96, 35.5], ["M9", 201.96, 41.5],
  ["M9", 245.16, 29.5], ["M9", 245.16, 35.5], ["M9", 245.16, 41.5],
  ["M9", 288.36, 29.5], ["M9", 288.36, 35.5], ["M9", 288.36, 41.5],
  ["M9", 331.56, 29.5], ["M9", 331.56, 35.5], ["M9", 331.56, 41.5],
  ["M9", 374.76, 29.5], ["M9", 374.76, 35.5], ["M9", 374.76, 41.5],
  ["M9", 417.96, 29.5], ["M9", 417.96, 35.5], ["M9", 417.96, 41.5],
  ["M9", 461.16, 29.5], ["M9", 461.16, 35.5], ["M9", 461.16, 41.5],
  ["M9", 504.36, 29.5], ["M9", 504.36, 35.5], ["M9", 504.36, 41.5],
  ["M9", 547.56, 29.5], ["M9", 547.56, 35.5], ["M9", 547.56, 41.5],
  ["M9", 29.16, 76.5], ["M9", 29.16, 82.5], ["M9", 29.16, 88.5],
  ["M9", 72.36, 76.5], ["M9", 72.36, 82.5], ["M9", 72.36, 88.5],
  ["M9", 115.56, 76.5], ["M9", 115.56, 82.5], ["M9", 115.56, 88.5],
  ["M9", 158.76, 76.5], ["M9", 158.76, 82.5], ["M9", 158.76, 88.5],
  ["M9", 201.96, 76.5], ["M9", 201.96, 82.5], ["M9", 201.96, 88.5],
  ["M9", 245.16, 76.5], ["M9", 245.16, 82.5], ["M9", 245.16, 88.5],
  ["M9", 288.36, 76.5], ["M9", 288.36, 82.5], ["M9", 288.36, 88.5],
  ["M9", 331.56, 76.5], ["M9", 331.56, 82.5], ["M9", 331.56, 88.5],
  ["M9", 374.76, 76.5], ["M9", 374.76, 82.5], ["M9", 374.76, 88.5],
  ["M9", 417.96, 76.5], ["M9", 417.96, 82.5], ["M9", 417.96, 88.5],
  ["M9", 461.16, 76.5], ["M9", 461.16, 82.5], ["M9", 461.16, 88.5],
  ["M9", 504.36, 76.5], ["M9", 504.36, 82.5], ["M9", 504.36, 88.5],
  ["M9", 547.56, 76.5], ["M9", 547.56, 82.5], ["M9", 547.56, 88.5],
  ["M9", 29.16, 123.5], ["M9", 29.16, 129.5], ["M9", 29.16, 135.5],
  ["M9", 72.36, 123.5], ["M9", 72.36, 129.5], ["M9", 72.36, 135.5],
  ["M9", 115.56, 123.5], ["M9", 115.56, 129.5], ["M9", 115.56, 135.5],
  ["M9", 158.76, 123.5], ["M9", 158.76, 129.5], ["M9", 158.76, 135.5],
  ["M9", 201.96, 123.5], ["M9", 201.96, 129.5], ["M9", 201.96, 135.5],
  ["M9", 245.16, 123.5], ["M9", 245.16, 129.5], ["M9", 245.16, 135.5],
  ["M9", 288.36, 123.5], ["M9", 288.36, 129.5], ["M9", 288.36, 135.5],
  ["M9", 331.56, 123.5], ["M9", 331.56, 129.5], ["M9", 331.56, 135.5],
  ["M9", 374.76, 123.5], ["M9", 374.76, 129.5], ["M9", 374.76, 135.5],
  ["M9", 417.96, 123.5], ["M9", 417.96, 129.5], ["M9", 417.96, 135.5],
  ["M9", 461.16, 123.5], ["M9", 461.16, 129.5], ["M9", 461.16, 135.5],
  ["M9", 504.36, 123.5], ["M9", 504.36, 129.5], ["M9", 504.36, 135.5],
  ["M9", 547.56, 123.5], ["M9", 547.56, 129.5], ["M9", 547.56, 135.5],
  ["M9", 29.16, 170.5], ["M9", 29.16, 176.5], ["M9", 29.16, 182.5],
  ["M9", 72.36, 170.5], ["M9", 72.36, 176.5], ["M9", 72.36, 182.5],
  ["M9", 115.56, 170.5], ["M9", 115.56, 176.5], ["M9", 115.56, 182.5],
  ["M9", 158.76, 170.5], ["M9", 158.76, 176.5], ["M9", 158.76, 182.5],
  ["M9", 201.96, 170.5], ["M9", 201.96, 176.5], ["M9", 201.96, 182.5],
  ["M9", 245.16, 170.5], ["M9", 245.16, 176.5], ["M9", 245.16, 182.5],
  ["M9", 288.36, 170.5], ["M9", 288.36, 176.5], ["M9", 288.36, 182.5],
  ["M9", 331.56, 170.5], ["M9", 331.56, 176.5], ["M9", 331.56, 182.5],
  ["M9", 374.76, 170.5], ["M9", 374.76, 176.5], ["M9", 374.76, 182.5],
  ["M9", 417.96, 170.5], ["M9", 417.96, 176.5], ["M9", 417.96, 182.5],
  ["M9", 461.16, 170.5], ["M9", 461.16, 176.5], ["M9", 461.16, 182.5],
  ["M9", 504.36, 170.5], ["M9", 504.36, 176.5], ["M9", 504.36, 182.5],
  ["M9", 547.56, 170.5], ["M9", 547.56, 176.5], ["M9", 547.56, 182.5]
]
