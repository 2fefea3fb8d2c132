# Tile views for the top

source flow/common/setup.tcl
read_db $build/final.odb
read_spef $build/final.spef

# Read the constraints with the tree built and without port drivers, which a model would count into every arc
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc constraints/kva_tile.sdc

# Write the timing model of this session's one corner
write_timing_model -library_name kva_tile_$corners $build/kva_tile_$corners.lib
progress "views: wrote $build/kva_tile_$corners.lib"

# Write the abstract at the slow corner's run
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/kva_tile.lef
  progress "views: wrote $build/kva_tile.lef"
}
