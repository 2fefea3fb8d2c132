# Hand-off views read back

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set netlist $::env(NETLIST)
set macro_lefs $::env(MACRO_LEFS)
set macro_libs $::env(MACRO_LIBS)
source flow/common/setup.tcl
set_thread_count $::env(THREADS)

set failures 0
proc result {ok item text} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr failures }
}

# Link the netlist against the cells and the macros' views
read_verilog $out/$netlist
link_design $level
set fill {}
foreach pattern {FILLER* TAPCELL* DECAP*} {
  lappend fill {*}[get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
}
set count [llength [get_cells -hierarchical *]]
if {$netlist eq "$level.v"} {
  result [expr {![llength $fill]}] netlist/logic "$count instances, [llength $fill] fill, tap or decap"
} else {
  result [expr {[llength $fill] > 0}] netlist/physical "$count instances, [llength $fill] fill, tap or decap"
}

# Read the wires, naming the design in the header
if {[info exists ::env(SPEF)]} {
  set spef [open $out/$::env(SPEF)]
  set header [read $spef 2000]
  close $spef
  result [regexp "\n\\*DESIGN \"$level\"" $header] spef/design "header names [lindex [regexp -inline {\*DESIGN "[^"]*"} $header] 0]"
  read_spef $out/$::env(SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found (\d+) unannotated} $annotation -> unannotated
  regexp {Found (\d+) partially} $annotation -> partial
  result 1 spef/read "$unannotated drivers without parasitics, $partial in part"
}

# Read one mode's constraints
if {[info exists ::env(SDC)]} {
  read_sdc $out/$::env(SDC)
  result [llength [all_clocks]] sdc/$::env(SDC) "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

# See that each view but the GDS names what wrote it in its first line
if {[info exists ::env(ABSTRACT)]} {
  foreach file [lsort [glob -directory $out -types f $level*]] {
    if {[file extension $file] eq ".gds"} continue
    set view [open $file]
    set first [gets $view]
    close $view
    result [regexp {(Generated|Extracted) by flow/} $first] header/[file tail $file] [string range $first 0 59]
  }
}

# Read the abstract and the timing models, each with the level as one cell
if {[info exists ::env(ABSTRACT)]} {
  read_lef $out/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    result 0 lef/$level.lef "no macro $level"
    set signals {}
  } else {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    result 1 lef/$level.lef "[$master getWidth] x [$master getHeight] dbu, [llength $signals] signal pins"
  }

  # Match each model's pins with the abstract's
  foreach corner {slow typical fast} {
    read_liberty $out/${level}_$corner.lib
    set pins [llength [get_lib_pins -quiet ${level}_$corner/$level/*]]
    result [expr {$pins > 0 && $pins == [llength $signals]}] lib/${level}_$corner.lib "$pins pins"
  }
}

puts "handoff-check: $level $netlist, $failures failed"
if {$failures} { exit 1 }
