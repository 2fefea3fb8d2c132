# Tile clock ECO

set design kva_tile

# Aim the clock-pin slew 5 ps under sign-off's typical limit, and the spread of clk's
# latency at the tile's share of the 100 ps across the hierarchy
set slew_aim 55.0
set spread_aim 40.0

# Keep 10 ps of setup and hold on the extracted wires
set setup_aim 10.0
set hold_aim 10.0

# Route changed nets up to the level's top signal layer
set top_layer M5
source flow/common/eco.tcl
