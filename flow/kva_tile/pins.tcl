# Tile pin sides

# Keep the spine and scan pins on the north edge
proc spine_pin_constraints {} {
  set names [lmap port [get_ports {spine_* scan_*}] { get_name $port }]
  set_io_pin_constraint -pin_names $names -region top:*
}
