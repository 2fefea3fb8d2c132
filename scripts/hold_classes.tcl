# Hold-repair cells of a finished level by class of path, with the worst hold at the fast corner
# once they are taken out
#
# Environment: HOLD_LEVEL (kva_tile or fantail_kva), HOLD_DB (a database with the repair's
# cells), HOLD_REPORT (the report to write), TILE_DIR (the tile's views, for the top),
# HOLD_LIMIT (optional: fail when more than this many repair cells are found), HOLD_DAMAGE
# (optional: a fault to source once the database is read).
#
# A repair cell is one that the timing repair named hold<N>. Cells that share a chain count once
# for the chain's path: its startpoint and endpoint set the class. The worst hold before repair is
# read on placement estimates after every repair cell is removed, at the endpoints of each class.

set level $::env(HOLD_LEVEL)
set ::env(CORNER) fast
if {$level eq "fantail_kva"} {
  set tile_dir $::env(TILE_DIR)
  set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $tile_dir/kva_tile.lef]
  set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $tile_dir/kva_tile_CORNER.lib]
}
set ::env(BUILD_DIR) [file dirname $::env(HOLD_DB)]
source flow/common/setup.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Apply a deliberate fault, for the test that shows the limit fails
if {[info exists ::env(HOLD_DAMAGE)] && $::env(HOLD_DAMAGE) ne ""} {
  puts "fault: applying $::env(HOLD_DAMAGE)"
  source $::env(HOLD_DAMAGE)
}

# Time both modes' paths at once, as the flow's repair does: scan enable free, budgets from the tree
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# Registers of axi_clk, for the class of paths between the two clocks
set axi_registers [dict create]
if {[llength [get_clocks -quiet axi_clk]]} {
  foreach cell [all_registers -clock axi_clk -cells] { dict set axi_registers [get_full_name $cell] 1 }
}

proc is_repair {inst} { return [regexp {^hold[0-9]+$} [$inst getName]] }
proc repair_driver {inst} {
  set net [[lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}

# Gather the chains: each starts at a repair cell whose driver is no repair cell
set repair {}
set masters [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} continue
  lappend repair $inst
  dict incr masters [[$inst getMaster] getName]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set chains {}
foreach inst $repair {
  set driver [repair_driver $inst]
  if {$driver ne "" && [is_repair $driver]} continue
  # Walk the chain's tree, counting its cells
  set cells 0
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    incr cells
    set net [output_net $cell]
    if {$net eq "" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repair [$iterm getInst]]} { lappend todo [$iterm getInst] }
    }
  }
  lappend chains [list [$inst getName] $cells]
}

# Class of a chain from the worst minimum-delay path through its first cell
proc pin_instance {name} {
  if {[string first / $name] < 0} { return "" }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}
proc cell_of {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {![llength $cell]} { return "" }
  return [get_property $cell ref_name]
}
proc classify {level start end} {
  global axi_registers
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  set start_cell [expr {$start_inst eq "" ? "" : [cell_of $start_inst]}]
  set end_cell [expr {$end_inst eq "" ? "" : [cell_of $end_inst]}]
  set end_pin [lindex [split $end /] end]
  if {$level eq "kva_tile"} {
    if {$start_inst eq ""} { return "tile inputs" }
    if {$end_inst eq ""} { return "tile outputs" }
    if {$end_pin eq "SI"} { return "scan links" }
    return "tile internal"
  }
  if {$start_inst eq "" || $end_inst eq ""} { return "ports" }
  if {$end_cell eq "fakeram_256x64"} { return "SRAM pins" }
  if {$end_cell eq "kva_tile"} {
    if {[string match scan* $end_pin]} { return "scan links" }
    return "top to tile"
  }
  if {$start_cell eq "kva_tile"} {
    if {$end_pin eq "SI"} { return "scan links" }
    return "tile to top"
  }
  if {$end_pin eq "SI"} { return "scan links" }
  if {[dict exists $axi_registers $start_inst] != [dict exists $axi_registers $end_inst]} {
    return "between the two clocks"
  }
  if {$start_cell eq "fakeram_256x64"} { return "SRAM pins" }
  return "top internal"
}

set classes [dict create]
set endpoints [dict create]
set unclassed 0
foreach chain $chains {
  lassign $chain name cells
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr unclassed $cells
    dict incr classes "no timed path" $cells
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set class [classify $level $start $end]
  dict incr classes $class $cells
  dict lappend endpoints $class $end
}

# Take the repair cells out and read the worst hold at each class's endpoints
remove_buffers {*}[lmap inst $repair { $inst getName }]
set left 0
foreach inst [$block getInsts] {
  if {[is_repair $inst]} { incr left }
}
estimate_parasitics -placement
set worst [dict create]
set missing [dict create]
dict for {class pins} $endpoints {
  set value 1e30
  dict set missing $class 0
  foreach pin [lsort -unique $pins] {
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports -quiet $pin] }
    if {![llength $object]} continue
    set paths [find_timing_paths -to $object -path_delay min -group_path_count 1]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    set value [expr {min($value, $slack)}]
    if {$slack < 0.0} { dict incr missing $class }
  }
  dict set worst $class $value
}

# Report
set out [open $::env(HOLD_REPORT) w]
puts $out "Hold-repair cells of $level in [file tail $::env(HOLD_DB)], by class of path"
puts $out "Generated by scripts/hold_classes.tcl. Paths are counted by endpoint, and missing counts those"
puts $out "that miss hold before any margin. Worst hold is at the fast corner on placement estimates with"
puts $out "the repair cells removed."
puts $out ""
puts $out [format "%-24s %8s %8s %8s %14s" class cells paths missing "worst hold ps"]
set total 0
foreach class [lsort [dict keys $classes]] {
  set count [dict get $classes $class]
  incr total $count
  set paths [expr {[dict exists $endpoints $class] ? [llength [lsort -unique [dict get $endpoints $class]]] : 0}]
  set value [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
  set misses [expr {[dict exists $missing $class] ? [dict get $missing $class] : 0}]
  puts $out [format "%-24s %8d %8d %8d %14s" $class $count $paths $misses $value]
}
puts $out [format "%-24s %8d" total $total]
puts $out ""
puts $out [format "repair cells %d in %d chains, %.1f um2; %d left by the removal" [llength $repair] [llength $chains] $area $left]
foreach master [lsort [dict keys $masters]] {
  puts $out [format "  %-28s %6d" $master [dict get $masters $master]]
}
close $out
puts "HOLD CELLS $total"
if {$total != [llength $repair]} {
  puts "ERROR: the chains hold $total cells of [llength $repair]"
  exit 1
}
if {$unclassed} {
  puts "ERROR: $unclassed repair cells on no timed path"
  exit 1
}
if {[info exists ::env(HOLD_LIMIT)] && $total > $::env(HOLD_LIMIT)} {
  puts "ERROR: $total hold-repair cells, over the limit of $::env(HOLD_LIMIT)"
  exit 1
}
puts "PASS: $total hold-repair cells"
exit 0
