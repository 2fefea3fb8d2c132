# Hand-off views

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set views $::env(VIEWS)
set macro_lefs $::env(MACRO_LEFS)
set macro_libs $::env(MACRO_LIBS)
source flow/common/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $out
read_db $build/final.odb

# Write the netlist with every cell, and again without the cells that have supply pins alone
# (fill, taps and decaps)
if {"netlist" in $views} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
      if {![llength $signals]} { lappend physical [$master getName] }
    }
  }
  write_verilog $out/${level}_physical.v
  write_verilog -remove_cells $physical $out/$level.v
  progress "handoff: wrote $out/${level}_physical.v, and $level.v without the [llength $physical] physical masters"
}

# Read the wires at each corner and time with the tree built
if {"sdc" in $views || "model" in $views} {
  foreach corner $corners {
    read_spef -corner $corner $build/final.spef
  }
  set ::clock_tree_built 1
}

# Write the mode's constraints as the finished layout reads them, with every corner loaded
if {"sdc" in $views} {
  set mode $::env(MODE)
  set ::SIGNOFF_MODE $mode
  read_sdc constraints/$level.sdc
  write_sdc $out/${level}_$mode.sdc
  progress "handoff: wrote $out/${level}_$mode.sdc"
}

# Read the functional constraints without port drivers, which a model would count into every arc.
# The top's constraints set them in every case, so their lines are left out of a temporary copy.
if {"model" in $views} {
  set ::port_drivers 0
  set source [open constraints/$level.sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
  close $source
  if {[string match *set_driving_cell* [join $lines \n]]} {
    error "constraints/$level.sdc sets a port driver that the model's copy can't leave out"
  }
  set copy [file tempfile sdc_path handoff.sdc]
  puts $copy [join $lines \n]
  close $copy
  read_sdc $sdc_path
  file delete $sdc_path

  # Write the timing model of this session's one corner
  write_timing_model -library_name ${level}_$corners $out/${level}_$corners.lib
  progress "handoff: wrote $out/${level}_$corners.lib"
}

# Write the abstract
if {"abstract" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  progress "handoff: wrote $out/$level.lef"
}
