# Tile routing

source flow/common/setup.tcl
source flow/common/checks.tcl
source tools/pnr_hooks.tcl
read_db $build/cts.odb

# Time the ports against the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/kva_tile.sdc

# Route globally up to M5, clocks on M4 and M5, with a quarter of every layer held back for the detailed route.
# The route stops with an error where overflow is left, and the congestion report then shows where.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $build/congestion.rpt -verbose
progress "route: global route done"

# Repair slew, load and setup on the global routes. The estimates follow extraction closely, so
# setup is repaired to a margin of 15 ps for what detailed routing adds.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_setup 15

# Repair hold at both corners with the scan enable free, as after the tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_hold 16
read_sdc constraints/kva_tile.sdc

# Legalize and route the changed nets again
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_legal $build/route_check_placement.rpt
report_size
report_stage_timing global_route

# Route in detail up to M5, with M1 for pin access alone
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
progress "route: detailed route done"

# Check antennas by the technology's rules
check_antennas -report_file $build/route_antennas.rpt
progress "route: antennas checked"

# Save the routes
write_db $build/routed.odb
progress "route: wrote $build/routed.odb"
