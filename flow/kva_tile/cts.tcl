# Tile clock tree

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source tools/pnr_hooks.tcl
read_db $build/placed.odb
read_sdc constraints/kva_tile.sdc

# Build the tree of LVT buffers up to BUFx12f. The tree of RVT buffers took 275 to 283 ps from the
# clock pin in eight levels (run R23). With BUFx16f and BUFx24 free as well, the tree drove its
# leaves with BUFx24 and drew 1.9 mW against 1.3 mW (run R24).
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L

# Build the tree through the register file's clock gates, skew bounded well inside the port window
build_clock_tree 30 60
report_clock_skew -digits 1
progress "cts: clock tree built"

# Order the scan chains by leaf of the tree
lassign [order_scan_runs_by_leaf] before after
progress "cts: scan links between leaves of the tree from $before to $after"

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/kva_tile.sdc
estimate_parasitics -placement

# Repair setup at the slow corner
repair_setup 5
progress "cts: setup repaired"

# Repair hold at both corners with the scan enable free, so that the shift mode's chains are covered too.
# The margin covers the few ps by which the top's flat timing reads hold worse.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_hold 12
read_sdc constraints/kva_tile.sdc
progress "cts: hold repaired"

# Legalize
detailed_placement
estimate_parasitics -placement

# Check and report
check_constraints $build/cts_check_setup.rpt
check_legal $build/cts_check_placement.rpt
report_size
report_stage_timing cts

# Save the tree
write_db $build/cts.odb
progress "cts: wrote $build/cts.odb"
