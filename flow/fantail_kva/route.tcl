# Top routing

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/kva_tile/kva_tile_CORNER.lib]
source flow/common/setup.tcl
source flow/common/checks.tcl
source tools/pnr_hooks.tcl
read_db $build/cts.odb

# Time the ports against the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/fantail_kva.sdc

# Route globally up to M7, clocks on M4 to M7, with a quarter of every layer held back for the
# detailed route. M8 and M9 carry the grid alone. The congestion report shows where the demand
# is over that reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/congestion.rpt -verbose
progress "route: global route done"

# Time the first global routes, which read slower than placement's estimate
estimate_parasitics -global_routing
report_stage_timing first_global_route

# Note the cells ahead of repair
set block [ord::get_db_block]
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}

# Repair setup, then hold at both corners with the scan enable free, legalize and route globally
# again, for up to three rounds while setup misses or hold has less than 5 ps.
# The finish of setup repair, which closes near misses, is left out, because once the miss was
# under 4% of the period it had not ended after five minutes.
# repair_design is left out here: on this die's global routes it had not ended after eight
# minutes, and the clock tree stage leaves no slew or load miss. The estimates follow extraction
# within a few ps, so setup is repaired to 15 ps for what detailed routing adds. Hold keeps its
# margin of 10 ps: at 15 ps repair put 8,155 buffers on the scan paths in one round, and their
# legalization cost the dequantizer 67 ps of setup (run R14). The ECO stage repairs what is left.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin 15 -skip_remap -skip_last_gasp
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
  repair_hold 10
  read_sdc constraints/fantail_kva.sdc
  detailed_placement
  global_route -congestion_report_file $build/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage_timing global_route
  set setup [sta::worst_slack -max -corner slow]
  set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  progress "route: round $round of repair on the global routes done"
  if {$setup >= 0 && $hold >= 5} break
}
check_legal $build/route_check_placement.rpt
report_size

# Count the cells that repair added on the global routes, in the spine channel and elsewhere
set spine_bottom [[[$block findInst u_tile_0] getBBox] yMax]
set spine_top [[[$block findInst u_tile_8] getBBox] yMin]
set in_spine 0
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  incr added
  set y [lindex [$inst getLocation] 1]
  if {$y >= $spine_bottom && $y < $spine_top} { incr in_spine }
}
progress "route: $added cells added on the global routes, $in_spine of them in the spine channel"

# Stop ahead of the detailed route while timing is still that far off, since the route alone will
# not recover it
if {$setup < -0.02 * 937 || $hold < 0} {
  error [format "route: setup %.1f ps and hold %.1f ps after global route, too far off for the detailed route" $setup $hold]
}

# Route in detail up to M7, with M1 for pin access alone, for 25 minutes at most
route_detail M2 M7 $build/route_drc.rpt 1500
progress "route: detailed route done"

# Check antennas by the technology's rules
check_antennas -report_file $build/route_antennas.rpt
progress "route: antennas checked"

# Save the routes
write_db $build/routed.odb
progress "route: wrote $build/routed.odb"
