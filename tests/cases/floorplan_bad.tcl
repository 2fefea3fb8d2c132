# Floorplan faults for the check's own test

# Move one east chain pin two tracks above its west partner
set bterm [[ord::get_db_block] findBTerm {chain_out_data[3]}]
set box [$bterm getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + 0.096}]
place_pin -pin_name {chain_out_data[3]} -layer M4 -location [list $x $y] -force_to_die_boundary
