# Tile placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/kva_tile/pins.tcl
source tools/pnr_hooks.tcl
read_db $build/pdn.odb
read_sdc constraints/kva_tile.sdc

# Place the cells with the spine pins free, then the pins by the cells
global_placement -skip_io -density 0.62
spine_pin_constraints
place_pins -hor_layers M4 -ver_layers M5 -min_distance 5 -min_distance_in_tracks
progress "place: pins placed by the cells"

# Place for timing at the slow corner
global_placement -timing_driven -density 0.62
progress "place: global placement done"

# Stitch a chain for each scan input, west to east, from and to the spine edge
set scan_ins [lsort -dictionary [lmap port [get_ports scan_in*] { get_name $port }]]
set scan_outs [lsort -dictionary [lmap port [get_ports scan_out*] { get_name $port }]]
set lengths [stitch_scan_chains clk $scan_ins $scan_outs north]
progress "place: scan chains of $lengths flops"

# Buffer the ports, so that the top sees one cell at each pin, and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
progress "place: repaired and legalized"

# Repair setup at the slow corner
repair_setup 0
detailed_placement
estimate_parasitics -placement
progress "place: setup repaired"

# Check and report
check_constraints $build/place_check_setup.rpt
check_supplies
check_legal $build/place_check_placement.rpt
report_size
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_timing.rpt
progress "place: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps at the slow corner"
progress "place: hold WNS [format %.1f [sta::worst_slack -min]] ps before the clock tree"

# Report the register file's area and worst slack by port, through its query and accumulator registers
set query {}
set accumulator {}
set regfile_area 0.0
foreach cell [get_cells u_regfile.*] {
  set name [get_name $cell]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set regfile_area [expr {$regfile_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^u_regfile\.g_head\[\d\]\.query} $name]} { lappend query $cell }
  if {[regexp {^u_regfile\.g_head\[\d\]\.(accumulator|flag)} $name]} { lappend accumulator $cell }
}
set slacks {}
foreach {ports option cells} [list R0 -from $query "R1 R2" -from $accumulator W0 -to $query "W1 W2" -to $accumulator] {
  set path [lindex [find_timing_paths $option $cells -path_delay max] 0]
  lappend slacks "$ports [format %.1f [get_property $path slack]]"
}
progress "place: register file [format %.1f $regfile_area] um2, worst slack by port (ps): [join $slacks {, }]"

# Save the placement and its netlist
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
progress "place: wrote $build/placed.odb"
