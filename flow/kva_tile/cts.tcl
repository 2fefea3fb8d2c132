# Tile clock tree

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source tools/pnr_hooks.tcl
read_db $build/placed.odb
read_sdc constraints/kva_tile.sdc
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer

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
