# Synthesis at the slow corner

# Read the words of the make include
set files {}
set keep {}
set macro_libs {}
set blackboxes {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set option($key) $value
  } else {
    lappend files $word
  }
}
set top $option(top)
set out $option(out)
foreach key {keep macro_libs blackboxes} {
  if {[info exists option($key)]} { set $key $option($key) }
}
puts "synth: $top from [llength $files] files into $out"

set_thread_count 8

# Read the slow libraries, RVT first for the units and the flops, SLVT left to repair
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Bar the platform's weak and scan cells, flops without a scan twin and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers by name and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set boxes {}
foreach box $blackboxes {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$files
foreach module $keep {
  set_keep_hierarchy $module
}

# Read the functional constraints with the scan enable free
set SIGNOFF_MODE func
set scan_free 1
read_sdc -read_dir /opt/signoff $option(sdc)

# List where each kept module stands, for the floorplan
set places [open $out/synth_modules.txt w]
foreach module $keep {
  foreach cell [get_cells -hierarchical -filter "ref_name == $module"] {
    puts $places "$module [get_full_name $cell]"
  }
}
close $places

# Build
file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 5 > $out/synth_timing.rpt
write_netlist -flat -paths $out/synth.v
puts "synth: wrote $out/synth.v"
