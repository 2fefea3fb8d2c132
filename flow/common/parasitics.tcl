# Parasitics of a routed layout

# Extract the routed wires into a SPEF and read it at every corner of the session. The extraction
# runs in OpenROAD from a DEF, with the platform's via resistance, because the router's own
# extraction put clock arrivals up to 24 ps away from the sign-off's (run R14).
proc extract_routed {spef} {
  global macro_lefs corners
  set def [file rootname $spef]_extract.def
  write_def $def
  exec env DEF=$def SPEF=$spef MACRO_LEFS=$macro_lefs openroad -no_splash -exit flow/common/extract.tcl \
    > [file rootname $spef]_extract.log 2>@1
  file delete $def
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  progress "parasitics: extracted into $spef"
}
