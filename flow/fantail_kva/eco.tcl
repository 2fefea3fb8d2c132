# Top clock ECO

set design fantail_kva
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/kva_tile/kva_tile_CORNER.lib]

# Aim the clock-pin slew 5 ps under sign-off's typical limit, and the spread of clk's
# latency over both levels well under the 100 ps of the specification
set slew_aim 55.0
set spread_aim 60.0

# Keep the branches of the tiles' tree within 10 ps of each other, against the 15 ps allowed
# between neighbouring tiles
set branch_aim 10.0

# Size the delay ahead of the register tree, which balances the top's registers against the
# tiles', on the extracted wires
set balance_register_tree 1

# Keep 20 ps of setup and 10 ps of hold on the extracted wires. Sign-off asks for 15 ps of setup,
# and read 6.3 ps less than this stage in run R22.
set setup_aim 20.0
set hold_aim 10.0

# Route changed nets up to the level's top signal layer
set top_layer M7
source flow/common/eco.tcl
