# Header error ECO on the routed top

set design fantail_kva
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/kva_tile/kva_tile_CORNER.lib]
set base $::env(BASE_DIR)
set ::env(CORNER) "slow fast"
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/parasitics.tcl
source tools/pnr_hooks.tcl
source $build/cones.tcl

# Names of the new cells and nets
set prefix header_error_

# Keep 10 ps of setup and hold on the extracted wires, as the release's ECO did
set setup_aim 10.0
set hold_aim 10.0
set top_layer M7

# Read the release's finished top with its parasitics
# The constraints take their port budgets from the mean clock arrival, so they are read after the
# parasitics, and again after each extraction.
read_db $base/final.odb
foreach corner $corners {
  read_spef -corner $corner $base/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_stage_timing header_error_before
set base_setup [sta::worst_slack -max -corner slow]
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_regs.*] -filter "direction == output"] \
  -group_path_count 5 -format full_clock_expanded > $build/header_error_before_regs.rpt

# Note every cell's master, place and status, to count what the ECO changes
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Return the combinational cells that drive a pin, back to registers, macros and ports
proc cone_cells {iterm} {
  set cells [dict create]
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  dict values $cells
}

# Return a new net of the cones by name, made at its first use. Every such name starts with the
# ECO's prefix, so that no net of the release is taken by mistake.
proc named_net {name} {
  global prefix new_nets
  if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
  if {![string match ${prefix}* $name]} { error "eco: net $name is neither new nor found by its driver" }
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name is in the release already" }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}
set new_nets [dict create]

# Return the net on an instance's output pin, made if the pin has none
proc pin_net {inst pin} {
  global prefix
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [named_net ${prefix}output_[$inst getId]_$pin]
    $iterm connect $net
  }
  return $net
}

# Return a name with its bus brackets escaped, as the database holds the names that it read from
# the netlist, so that the new registers are written and extracted like the release's own
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Return an instance by its name in the netlist
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "eco: instance $name is not in the database" }
  return $inst
}

# Find the old cones of the changed registers before their inputs move
set old_cells {}
foreach name $eco_changed_registers {
  set inst [find_inst $name]
  lappend old_cells {*}[cone_cells [$inst findITerm D]]
}
progress "eco: [llength $eco_changed_registers] registers change their logic, [llength [lsort -unique $old_cells]] cells in their old cones"

# Add the new registers as scan flops, with the names that synthesis gave them
set new_cells {}
set new_flops {}
foreach entry $eco_added_registers {
  lassign $entry name master clock
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { error "eco: no scan twin of $master" }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] [escaped $name]]
  lappend new_cells $flop
  lappend new_flops [list $flop $clock]
}
progress "eco: [llength $new_flops] scan flops added"

# Add the gates of the new cones, on new nets or on the nets of the registers and ports they read
set leaves [dict create]
foreach entry $eco_leaves {
  lassign $entry net kind reference pin
  dict set leaves $net [list $kind $reference $pin]
}
proc resolve {name} {
  global leaves block
  if {![dict exists $leaves $name]} { return [named_net $name] }
  lassign [dict get $leaves $name] kind reference pin
  switch $kind {
    register -
    gate {
      return [pin_net [find_inst $reference] $pin]
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco: port $reference has no net" }
      return [$bterm getNet]
    }
    default { error "eco: leaf $name of kind $kind" }
  }
}
foreach entry $eco_register_outputs {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm connect [named_net $net]
}
foreach entry $eco_gates {
  lassign $entry name master pins
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend new_cells $gate
  foreach {pin net} $pins {
    [$gate findITerm $pin] connect [resolve $net]
  }
}
progress "eco: [llength $eco_gates] gates of the new cones added"

# Move the changed registers' inputs onto the new cones, and give the new registers theirs
set touched {}
foreach entry $eco_register_inputs {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [resolve $net]
}

# Sweep the old gates that nothing reads any more
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  set remaining {}
  foreach inst [lsort -unique $old_cells] {
    if {[lsearch -exact $removed [$inst getName]] >= 0} continue
    set read 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { set read 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set read 1 }
      }
    }
    if {$read} {
      lappend remaining $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend touched $net
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
  set old_cells $remaining
}
progress "eco: [llength $removed] old gates swept"

# Put each new cell at the middle of the placed cells and ports it connects, a few times over so
# that gates between new gates follow their neighbours
proc connected_places {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      if {[[$neighbour getMaster] isBlock]} continue
      lappend points [$neighbour getLocation]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set points [connected_places $inst]
    if {![llength $points]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { error "eco: [$inst getName] connects to nothing placed" }
}

# Move a cell whose place falls on a macro, a tile or a blockage, as a gate between far pins can,
# onto the nearest placed cell that it connects, which stands in a row, or else to the nearest
# point off the obstacles
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
proc on_obstacle {x y} {
  global obstacles
  foreach box $obstacles {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  if {![on_obstacle $x $y]} continue
  set best ""
  set best_distance Inf
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced] || [[$neighbour getMaster] isBlock]} continue
      lassign [$neighbour getLocation] other_x other_y
      if {[on_obstacle $other_x $other_y]} continue
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $other_x $other_y]
        set best_distance $distance
      }
    }
  }
  # Take the nearest point off every obstacle where no connected cell stands in a row
  if {$best eq ""} {
    set core [$block getCoreArea]
    for {set step 1} {$step <= 400 && $best eq ""} {incr step} {
      set offset [expr {$step * $dbu}]
      foreach {dx dy} [list $offset 0 [expr {-$offset}] 0 0 $offset 0 [expr {-$offset}]] {
        set other_x [expr {$x + $dx}]
        set other_y [expr {$y + $dy}]
        if {$other_x < [$core xMin] || $other_x >= [$core xMax] || $other_y < [$core yMin] || $other_y >= [$core yMax]} continue
        if {[on_obstacle $other_x $other_y]} continue
        set best [list $other_x $other_y]
        set best_distance $offset
        break
      }
    }
  }
  if {$best eq ""} { error "eco: [$inst getName] lies on a macro with no free row within 400 um" }
  $inst setLocation {*}$best
  progress [format "eco: %s moved %.1f um off a macro or blockage" [$inst getName] [expr {$best_distance / double($dbu)}]]
}

# Take out the fillers around cells that need sites, and legalize those cells with every other
# cell locked. The fillers within a window of each cell's place go, and a cell that still lands
# more than 10 um away goes back to its place for another round with a window twice as wide, so
# that each cell finds free sites beside the logic it connects.
set fillers_removed {}
proc take_fillers {cells margin_x margin_y} {
  global fillers_removed
  set block [ord::get_db_block]
  set windows {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $margin_x}] [expr {$y - $margin_y}] \
      [expr {$x + [[$inst getMaster] getWidth] + $margin_x}] [expr {$y + [[$inst getMaster] getHeight] + $margin_y}]]
  }
  set x_low [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 0 }]]
  set y_low [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 1 }]]
  set x_high [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 2 }]]
  set y_high [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 3 }]]
  set taken 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend fillers_removed [$inst getName]
        odb::dbInst_destroy $inst
        incr taken
        break
      }
    }
  }
  return $taken
}
# Hold a new cell in the region that its place lies in, as the floorplan holds the cells of each
# unit, since the legalizer keeps every cell outside a region that it does not belong to
proc join_region {inst} {
  set block [ord::get_db_block]
  if {[$inst getGroup] ne "NULL"} return
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        return
      }
    }
  }
}

proc legalize {cells} {
  global dbu
  set block [ord::get_db_block]
  foreach inst $cells {
    join_region $inst
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set targets [dict create]
  foreach inst $cells {
    dict set targets [$inst getName] [$inst getLocation]
  }
  set margin_x [expr {2 * $dbu}]
  set margin_y [expr {2 * $row_height}]
  set moving $cells
  set taken 0
  set worst 0
  for {set round 1} {$round <= 4 && [llength $moving]} {incr round} {
    incr taken [take_fillers $moving $margin_x $margin_y]
    set free [dict create]
    foreach inst $moving {
      dict set free [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[dict exists $free [$inst getName]]} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
      $inst setPlacementStatus PLACED
    }
    set far {}
    set worst 0
    foreach inst $moving {
      lassign [dict get $targets [$inst getName]] x y
      lassign [$inst getLocation] placed_x placed_y
      set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > 10 * $dbu && $round < 4} {
        $inst setLocation $x $y
        lappend far $inst
      }
    }
    progress [format "eco: round %d of legalizing %d cells, %d fillers taken out, %d cells more than 10 um from their places, at most %.1f um" \
      $round [llength $moving] $taken [llength $far] [expr {double($worst) / $dbu}]]
    set moving $far
    set margin_x [expr {2 * $margin_x}]
    set margin_y [expr {2 * $margin_y}]
  }
  if {$worst > 50 * $dbu} {
    foreach inst $cells {
      lassign [dict get $targets [$inst getName]] x y
      lassign [$inst getLocation] placed_x placed_y
      if {abs($placed_x - $x) + abs($placed_y - $y) > 50 * $dbu} {
        puts "eco: [$inst getName] [[$inst getMaster] getName] aimed at $x $y, placed at $placed_x $placed_y"
      }
    }
    error "eco: a cell found free sites only [expr {$worst / $dbu}] um from its place"
  }
}
legalize $new_cells

# Tap each register or port that a new gate reads where the release already carries it near that
# gate: the nets after its buffers are searched, and the gate takes the one whose driver stands
# nearest, so that a far register reaches the new cones over the release's buffering
proc buffered_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [lsearch -exact $nets $output] >= 0} continue
      lappend nets $output
      lappend pending $output
    }
  }
  return $nets
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}
set retapped 0
foreach entry $eco_gates {
  set gate [$block findInst [lindex $entry 0]]
  lassign [$gate getLocation] x y
  foreach {pin name} [lindex $entry 2] {
    if {![dict exists $leaves $name]} continue
    set iterm [$gate findITerm $pin]
    set net [$iterm getNet]
    set best $net
    set best_distance Inf
    foreach candidate [buffered_nets $net] {
      lassign [driver_place $candidate] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched $net $best
      incr retapped
    }
  }
}
progress "eco: $retapped gate inputs moved to buffered copies of their registers and ports nearer the gates"

# Return 1 if a clock net reaches a clock port through buffers and inverters alone, past no clock
# gate
proc free_clock_net {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Return the flops of a clock on its free tree, behind no clock gate, as {inst x y}. On release
# 1.3's base the nearest flop of some new registers sat behind a clock gate of the dequantizer,
# and the new registers took its gated clock (run R25).
proc clock_flops {clock} {
  set flops {}
  set judged [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $judged [$net getId]]} { dict set judged [$net getId] [free_clock_net $net] }
    if {![dict get $judged [$net getId]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Return the nearest of a list of {inst x y} to a place
proc nearest {flops x y} {
  set best ""
  set best_distance Inf
  foreach flop $flops {
    lassign $flop inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Return the scan input that a flop's output reaches through buffers and inverters alone, which is
# the next flop of its chain, or NULL for the last flop of a chain
proc scan_successor {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp {^(BUF|HB\d|INV)} $master]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return "NULL"
}

# Hang each new flop on the clock net of the nearest flop of its clock, share that flop's scan
# enable, and insert the new flops of each clock into the chain after that flop's neighbour
set sinks_added 0
foreach clock [lsort -unique [lmap entry $new_flops { lindex $entry 1 }]] {
  set existing [clock_flops $clock]
  set flops [lmap entry $new_flops { if {[lindex $entry 1] ne $clock} continue; lindex $entry 0 }]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set neighbour [nearest $existing $x $y]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend touched [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet]
    incr sinks_added
  }

  # Insert the flops in order of place, west to east, ahead of the scan input that follows
  # the nearest existing flop with a successor
  set ordered [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
  lassign [lindex $ordered 0] first x y
  set candidates [lsort -integer -index 3 [lmap entry $existing {
    lassign $entry inst flop_x flop_y
    list $inst $flop_x $flop_y [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  }]]
  set successor "NULL"
  foreach candidate $candidates {
    set successor [scan_successor [lindex $candidate 0]]
    if {$successor ne "NULL"} break
  }
  if {$successor eq "NULL"} { error "eco: no chain of $clock to insert into" }
  set feed [$successor getNet]
  lappend touched $feed
  $successor disconnect
  foreach entry $ordered {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $feed
    set feed [pin_net $flop QN]
  }
  $successor connect $feed
  lappend touched $feed
  progress "eco: [llength $flops] $clock flops on their clock nets, inserted into the chain ahead of [[$successor getInst] getName]"
}

# Join the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Route the nets of the new cells and every net that lost or gained a pin
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend touched [$iterm getNet] }
  }
}
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[catch {$net getName} name]} continue
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
global_route -end_incremental
route_detail M2 $top_layer $build/header_error_drc.rpt 900
progress "eco: [llength $rerouted] nets routed again"

# Return the cells, fillers aside, that are new, resized or moved since a snapshot
proc changed_since {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed $inst
  }
  return $changed
}

# Time the patched top on extracted wires. Repair hold where it misses its aim, and setup only where
# the ECO made it worse than the release's, since every other path is the release's own.
write_db $build/header_error_routed.odb
extract_routed $build/header_error.spef
read_sdc constraints/$design.sdc
report_stage_timing header_error_routed
if {[info exists ::env(ECO_STOP)]} { exit }
set setup [sta::worst_slack -max -corner slow]
set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
set setup_floor [expr {min($setup_aim, $base_setup - 0.5)}]
if {$setup < $setup_floor || $hold < $hold_aim} {
  progress [format "eco: setup %.1f ps against %.1f ps, hold %.1f ps against %.1f ps, repairing" $setup $setup_floor $hold $hold_aim]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup < $setup_floor} {
    repair_setup $setup_floor
  }
  unset_case_analysis [get_ports scan_en]

  # Leave out the ends that the ECO does not reach, whose paths are the release's own and are
  # signed off with it, so that the repair buffers only the new and changed registers' paths.
  set eco_registers [concat $eco_changed_registers [lmap entry $eco_added_registers { lindex $entry 0 }]]
  set left_out {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_aim -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set ours 0
    foreach cell [get_fanin -to $pin -levels 2 -only_cells -flat] {
      set name [get_full_name $cell]
      if {[string match ${prefix}* $name] || [lsearch -exact $eco_registers $name] >= 0} {
        set ours 1
        break
      }
    }
    if {!$ours} {
      set_false_path -hold -to $pin
      lappend left_out $pin
    }
  }
  progress "eco: [llength $left_out] ends of the release's own paths under the hold aim left out of the repair"
  repair_hold_missed $hold_aim
  foreach pin $left_out {
    unset_path_exceptions -hold -to $pin
  }
  read_sdc constraints/$design.sdc
  set repair_cells 0
  foreach inst [changed_since $before] {
    if {[dict exists $before [$inst getName]]} continue
    $inst rename ${prefix}repair_[incr repair_cells]
  }
  legalize [changed_since $before]
  set changed [changed_since $before]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend rerouted [$net getName]
    }
  }
  global_route -end_incremental
  route_detail M2 $top_layer $build/header_error_drc.rpt 900
  progress "eco: [llength $changed] cells added or resized by the timing repair, their nets routed again"
  extract_routed $build/header_error.spef
  read_sdc constraints/$design.sdc
} else {
  progress [format "eco: timing kept, setup %.1f ps and hold %.1f ps" $setup $hold]
}
report_stage_timing header_error
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_regs.*] -filter "direction == output"] \
  -group_path_count 5 -format full_clock_expanded > $build/header_error_regs.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells ${prefix}*] -filter "direction == output"] \
  -group_path_count 5 -format full_clock_expanded > $build/header_error_cones_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}*] -filter "direction == output"] \
  -group_path_count 5 -format full_clock_expanded > $build/header_error_cones_setup.rpt

# Fill the gaps that the fillers left, under names of their own
filler_placement -prefix ${prefix}FILLER_ [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_supplies
check_legal $build/final_check_placement.rpt

# Count what changed against the release
set added 0
set resized 0
set moved 0
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    if {![[$inst getMaster] isFiller]} { incr added }
    continue
  }
  dict set kept $name 1
  lassign [dict get $start $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
set gone [expr {[dict size $start] - [dict size $kept] - [llength $fillers_removed]}]
set filler_file [open $build/header_error_fillers.txt w]
puts $filler_file [join [lsort $fillers_removed] \n]
close $filler_file
set report [open $build/header_error_changes.txt w]
puts $report "cells added (fillers aside): $added"
puts $report "cells removed (fillers aside): $gone"
puts $report "cells resized: $resized"
puts $report "cells moved: $moved"
puts $report "fillers taken out: [llength $fillers_removed]"
puts $report "clock sinks added: $sinks_added"
puts $report "nets routed again: [llength [lsort -unique $rerouted]]"
puts $report "removed: [lsort $removed]"
close $report
progress "eco: $added cells added, $gone removed, $resized resized, $moved moved, [llength [lsort -unique $rerouted]] nets routed again"

# Save the patched top
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_routed $build/final.spef
report_size
progress "eco: wrote $build/final.odb and final.def"
