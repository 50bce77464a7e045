# what both speed grades of the tile share: the layout that both sign off,
# the clock port, the scan ports and their insertion. Each grade's
# configuration, xch_tile (1.125 GHz) and xch_tile_1250 (1.25 GHz), adds its
# locked limits, its modes with the grade that the constraints read, and the
# tile's port budgets at that grade.
design = "designs/xch_tile.json"

[files]
synth = "build/xch_tile/synth.v"
def = "build/xch_tile/final.def"
gds = "build/xch_tile/final.gds"

[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 3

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into seven chains after global placement"
