# Tile finish

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/parasitics.tcl
read_db $build/eco.odb

# Fill the gaps in the rows with plain fillers of each flavour, which hold no metal beside the rails
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Join the supply pins of new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_legal $build/finish_check_placement.rpt

# Save the database and the DEF before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
progress "finish: wrote $build/final.odb and final.def"

# Extract the routed wires and time the tile with the tree built
extract_routed $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/kva_tile.sdc
check_constraints $build/finish_check_setup.rpt
report_clock_skew -digits 1
report_size
report_stage_timing finish
