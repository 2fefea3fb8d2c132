# Tile views for the top

source flow/common/setup.tcl
read_db $build/placed.odb

# Read the constraints without port drivers, which a model would count into every arc
set ::port_drivers 0
read_sdc constraints/kva_tile.sdc
estimate_parasitics -placement

# Write the timing model of this session's one corner
write_timing_model -corner $corners -library_name kva_tile_$corners $build/kva_tile_$corners.lib
progress "views: wrote $build/kva_tile_$corners.lib"

# Write the abstract at the slow corner's run
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/kva_tile.lef
  progress "views: wrote $build/kva_tile.lef"
}
