# Tile floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl

# Read the netlist
read_verilog $build/synth.v
link_design kva_tile
read_sdc constraints/kva_tile.sdc
set block [ord::get_db_block]

# Count each flop at its scan twin's area
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  regsub {^DFFHQNx(\d)} $name {SDFHx\1} name
  set master [[ord::get_db] findMaster $name]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
progress "floorplan: [llength [$block getInsts]] cells, [format %.1f $cell_area] um2 with scan flops"

# Size the core at 52% utilization, 1.4 times as wide as high, in whole rows and sites
set row_height 0.270
set site_width 0.054
set rows [expr {2 * int(ceil(sqrt($cell_area / 0.52 / 1.4) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($cell_area / 0.52 / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Leave a margin of four rows and twenty sites for the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
progress "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core $sites sites x $rows rows"

# Swap the flops for scan flops
progress "floorplan: [swap_scan_flops] flops swapped for scan flops"

# Fence the register file in a band along the south edge
set regfile_area 0.0
set regfile {}
foreach {module path} [read [open $build/synth_modules.txt]] {
  if {$module ne "kva_tile_regfile"} continue
  foreach cell [get_cells $path.*] {
    set inst [$block findInst [get_full_name $cell]]
    lappend regfile $inst
    set master [$inst getMaster]
    set regfile_area [expr {$regfile_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set fence_rows [expr {int(ceil($regfile_area / 0.52 / $core_width / $row_height))}]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block regfile]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $fence_rows * $row_height) * $dbu)}]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile {
  $group addInst $inst
}
progress "floorplan: register file of [llength $regfile] cells fenced in the south $fence_rows rows"

# Place taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Place the clock and reset in the middle of the spine edge
source flow/kva_tile/pins.tcl
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.48}] $die_height] -force_to_die_boundary

# Place the chain pins in pairs, west and east at the same height
set pairs [list valid drain sat]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend pairs "data\[$bit\]"
}
set pitch [expr {8 * 0.048}]
set height [expr {0.012 + 0.048 * round(($die_height / 2 - [llength $pairs] * $pitch / 2) / 0.048)}]
foreach signal $pairs {
  place_pin -pin_name chain_in_$signal -layer M4 -location [list 0 $height] -force_to_die_boundary
  place_pin -pin_name chain_out_$signal -layer M4 -location [list $die_width $height] -force_to_die_boundary
  set height [expr {$height + $pitch}]
}

# Place the spine and scan pins along the north edge
spine_pin_constraints
place_pins -hor_layers M4 -ver_layers M5 -min_distance 5 -min_distance_in_tracks

# Save the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
progress "floorplan: wrote $build/floorplan.odb"
