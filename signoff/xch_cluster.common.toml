# what both speed grades of the cluster share: the layout that both sign
# off, the ports' drivers and shift-mode budgets, the tiles, the resets, the
# bump pads, scan and the allowed exceptions. Each grade's configuration,
# xch_cluster (1.125 GHz) and xch_cluster_1250 (1.25 GHz), adds its locked
# limits and its modes with the grade that the constraints read.
design = "design.json"

# clk_axi is clk_core divided by two at the chip clock generator, with its
# rising edges on alternate clk_core rising edges
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/xch_cluster/synth.v"
def = "build/xch_cluster/final.def"
gds = "build/xch_cluster/final.gds"

# in shift the functional budgets count against scan_clk
[[timing.port]]
name = "lane_in*"
modes = ["shift"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = "lane_out*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "sync*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

# the chains carry no data in func, so their ports have little outside delay
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 3

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# the tile, hardened and placed eight times, is given by each grade's
# configuration, since each copy counts with the power of the tile's
# sign-off run of the same grade

# reset pins
# both reset pins are asynchronous and enter only the first stages of the
# reset synchronizers; in test mode the pins replace the synchronizer
# outputs, which the shift mode times against scan_clk
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
gated_by = ["test_mode"]
reason = "asynchronous reset pins, synchronized on assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers; the pins are timed against scan_clk"

# bump pads
# the grid is fed only at the M9 under the bump pads, at (25 + 50i, 25 + 50j)
# um, VDD where i + j is even. A pad is 16 um wide and covers 14 um of the
# 2 um M9 strap of its net, 3 um west of a VDD bump's centre and 5 um east
# of a VSS bump's centre, so each pad feeds five points along that strap;
# one point a pad would put the thin M9's spreading resistance into the
# drop. The monitor's VDD bump at (225, 125) feeds the monitor alone and is
# left out.
[power]
sources.VDD = [
  ["M9", 22.0, 18.0], ["M9", 22.0, 21.5], ["M9", 22.0, 25.0], ["M9", 22.0, 28.5], ["M9", 22.0, 32.0],
  ["M9", 22.0, 118.0], ["M9", 22.0, 121.5], ["M9", 22.0, 125.0], ["M9", 22.0, 128.5], ["M9", 22.0, 132.0],
  ["M9", 22.0, 218.0], ["M9", 22.0, 221.5], ["M9", 22.0, 225.0], ["M9", 22.0, 228.5], ["M9", 22.0, 232.0],
  ["M9", 72.0, 68.0], ["M9", 72.0, 71.5], ["M9", 72.0, 75.0], ["M9", 72.0, 78.5], ["M9", 72.0, 82.0],
  ["M9", 72.0, 168.0], ["M9", 72.0, 171.5], ["M9", 72.0, 175.0], ["M9", 72.0, 178.5], ["M9", 72.0, 182.0],
  ["M9", 122.0, 18.0], ["M9", 122.0, 21.5], ["M9", 122.0, 25.0], ["M9", 122.0, 28.5], ["M9", 122.0, 32.0],
  ["M9", 122.0, 118.0], ["M9", 122.0, 121.5], ["M9", 122.0, 125.0], ["M9", 122.0, 128.5], ["M9", 122.0, 132.0],
  ["M9", 122.0, 218.0], ["M9", 122.0, 221.5], ["M9", 122.0, 225.0], ["M9", 122.0, 228.5], ["M9", 122.0, 232.0],
  ["M9", 172.0, 68.0], ["M9", 172.0, 71.5], ["M9", 172.0, 75.0], ["M9", 172.0, 78.5], ["M9", 172.0, 82.0],
  ["M9", 172.0, 168.0], ["M9", 172.0, 171.5], ["M9", 172.0, 175.0], ["M9", 172.0, 178.5], ["M9", 172.0, 182.0],
  ["M9", 222.0, 18.0], ["M9", 222.0, 21.5], ["M9", 222.0, 25.0], ["M9", 222.0, 28.5], ["M9", 222.0, 32.0],
  ["M9", 222.0, 218.0], ["M9", 222.0, 221.5], ["M9", 222.0, 225.0], ["M9", 222.0, 228.5], ["M9", 222.0, 232.0],
  ["M9", 272.0, 68.0], ["M9", 272.0, 71.5], ["M9", 272.0, 75.0], ["M9", 272.0, 78.5], ["M9", 272.0, 82.0],
  ["M9", 272.0, 168.0], ["M9", 272.0, 171.5], ["M9", 272.0, 175.0], ["M9", 272.0, 178.5], ["M9", 272.0, 182.0],
]
sources.VSS = [
  ["M9", 30.0, 68.0], ["M9", 30.0, 71.5], ["M9", 30.0, 75.0], ["M9", 30.0, 78.5], ["M9", 30.0, 82.0],
  ["M9", 30.0, 168.0], ["M9", 30.0, 171.5], ["M9", 30.0, 175.0], ["M9", 30.0, 178.5], ["M9", 30.0, 182.0],
  ["M9", 80.0, 18.0], ["M9", 80.0, 21.5], ["M9", 80.0, 25.0], ["M9", 80.0, 28.5], ["M9", 80.0, 32.0],
  ["M9", 80.0, 118.0], ["M9", 80.0, 121.5], ["M9", 80.0, 125.0], ["M9", 80.0, 128.5], ["M9", 80.0, 132.0],
  ["M9", 80.0, 218.0], ["M9", 80.0, 221.5], ["M9", 80.0, 225.0], ["M9", 80.0, 228.5], ["M9", 80.0, 232.0],
  ["M9", 130.0, 68.0], ["M9", 130.0, 71.5], ["M9", 130.0, 75.0], ["M9", 130.0, 78.5], ["M9", 130.0, 82.0],
  ["M9", 130.0, 168.0], ["M9", 130.0, 171.5], ["M9", 130.0, 175.0], ["M9", 130.0, 178.5], ["M9", 130.0, 182.0],
  ["M9", 180.0, 18.0], ["M9", 180.0, 21.5], ["M9", 180.0, 25.0], ["M9", 180.0, 28.5], ["M9", 180.0, 32.0],
  ["M9", 180.0, 118.0], ["M9", 180.0, 121.5], ["M9", 180.0, 125.0], ["M9", 180.0, 128.5], ["M9", 180.0, 132.0],
  ["M9", 180.0, 218.0], ["M9", 180.0, 221.5], ["M9", 180.0, 225.0], ["M9", 180.0, 228.5], ["M9", 180.0, 232.0],
  ["M9", 230.0, 68.0], ["M9", 230.0, 71.5], ["M9", 230.0, 75.0], ["M9", 230.0, 78.5], ["M9", 230.0, 82.0],
  ["M9", 230.0, 168.0], ["M9", 230.0, 171.5], ["M9", 230.0, 175.0], ["M9", 230.0, 178.5], ["M9", 230.0, 182.0],
  ["M9", 280.0, 18.0], ["M9", 280.0, 21.5], ["M9", 280.0, 25.0], ["M9", 280.0, 28.5], ["M9", 280.0, 32.0],
  ["M9", 280.0, 118.0], ["M9", 280.0, 121.5], ["M9", 280.0, 125.0], ["M9", 280.0, 128.5], ["M9", 280.0, 132.0],
  ["M9", 280.0, 218.0], ["M9", 280.0, 221.5], ["M9", 280.0, 225.0], ["M9", 280.0, 228.5], ["M9", 280.0, 232.0],
]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after the floorplan and are stitched into three chains after global placement; the tiles' chains pass through their instances"

[[allow]]
what = "latch"
names = ["u_spine.scan_lockup"]
reason = "the lockup latch where the spine's first chain passes from the clk_axi flops to the clk_core flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored"
