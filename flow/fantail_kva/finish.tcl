# Top finish

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/kva_tile/kva_tile_CORNER.lib]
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

# Extract the routed wires and time the top with the tree built
extract_routed $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/fantail_kva.sdc

# Check the constraints, passing over the unread upper bits of s_axi_wdata as after the tree
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/finish_check_setup.rpt
set untimed {}
foreach line [split [read [open $build/finish_check_setup.rpt]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} continue
  lappend untimed $name
}
if {[llength $untimed]} { error "constraints leave [join $untimed {, }] untimed" }
progress "check: every endpoint constrained"

# Report
report_clock_skew -digits 1
report_size
report_stage_timing finish
