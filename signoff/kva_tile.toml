# Tile sign-off

include = "signoff/kva_tile.limits.toml"
design = "designs/kva_tile.json"

# The views committed for chip integration are the ones built from this layout
[[rebuilt]]
committed = "views/kva_tile*"
built = "build/kva_tile/kva_tile*"

# Area and power bounds of release 1.3 (run R23)
[[goal]]
figure = "cell_area_um2"
max = 3350

[[goal]]
figure = "power_mw"
max = 10.0

[files]
synth = "build/kva_tile/synth.v"
def = "build/kva_tile/final.def"
gds = "build/kva_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kva_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kva_tile.sdc"]

# Port budgets: 60% of the period outside for data, 40% for scan, and 15 ps of
# step between neighbouring tiles' clock pins on the input hold side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3748]
output_ns = [0.0, 0.3748]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.015, 0.5622]
output_ns = [0.0, 0.5622]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.015, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"
