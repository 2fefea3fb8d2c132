# Top pin sides

# Put the ingress west, egress east, AXI north over the west region, clocks and resets
# north in the middle and scan south
proc top_pin_constraints {west_start west_end middle} {
  set_io_pin_constraint -pin_names [lmap port [get_ports ingress_*] { get_name $port }] -region left:*
  set_io_pin_constraint -pin_names [lmap port [get_ports egress_*] { get_name $port }] -region right:*
  set_io_pin_constraint -pin_names [lmap port [get_ports s_axi_*] { get_name $port }] -region top:$west_start-$west_end
  set_io_pin_constraint -pin_names {clk rst_n axi_clk axi_rst_n} -region top:[expr {$middle - 10}]-[expr {$middle + 10}]
  set_io_pin_constraint -pin_names [lmap port [get_ports scan_*] { get_name $port }] -region bottom:*
}

# Find the west region's edges from the first tile, and the die's middle
proc top_pin_region {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tile [[$block findInst u_tile_0] getBBox]
  set die [$block getDieArea]
  list [expr {[$core xMin] / double($dbu)}] [expr {[$tile xMin] / double($dbu)}] [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
}
