# Extraction of a routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Give each cut layer the platform's resistance per via, in ohms, which the rules file leaves out
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {set_layer_rc -via (V[0-9]+) -resistance ([0-9.Ee+-]+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file

# Extract with the platform's rules and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
