# Clock ECO on the routed database

set ::env(CORNER) "slow typical fast"
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/parasitics.tcl
source tools/pnr_hooks.tcl
source flow/common/clock_balance.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# Return the worst rising slew at the typical corner, at which sign-off limits register clock
# pins to 60 ps, over a clock's register clock pins, with its pin. The twenty pins with the
# slowest edges at the slow corner are read, since the worst typical pin is among them.
proc typical_clock_slew {clock} {
  global build
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    lappend pins [list $pin [get_property $pin slew_max_rise]]
  }
  set worst 0.0
  set worst_pin ""
  foreach entry [lrange [lsort -real -decreasing -index 1 $pins] 0 19] {
    set pin [lindex $entry 0]
    report_slews -corner typical -digits 2 $pin > $build/eco_slew.rpt
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} [read [open $build/eco_slew.rpt]] -> slew]} {
      error "eco: no typical slew read for [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

# Measure the clock: the worst typical slew at a register clock pin of each clock, and the spread
# of clk's latency over the registers at the slow corner, with each tile's registers at its pin
# plus its insertion delay. The late arrival over the late derate of 1.05 is the midpoint of the
# early and late arrivals that the skew check takes.
proc measure_clock {label} {
  global clock_slew clock_spread
  set clock_slew 0.0
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lassign [typical_clock_slew $clock] slew pin
    progress [format "eco: %s, %s slew at most %.1f ps at the typical corner, %.1f ps under 60 ps (%s)" \
      $label $clock $slew [expr {60.0 - $slew}] $pin]
    set clock_slew [expr {max($clock_slew, $slew)}]
  }
  lassign [clk_latencies] registers tiles
  set latencies [concat $registers $tiles]
  if {[llength $tiles]} {
    progress [format "eco: %s, clk latency of the tiles' registers %.1f ps on average, %+.1f ps from the top's" \
      $label [mean $tiles] [expr {[mean $tiles] - [mean $registers]}]]
  }
  set early [tcl::mathfunc::min {*}$latencies]
  set late [tcl::mathfunc::max {*}$latencies]
  set clock_spread [expr {$late - $early}]
  progress [format "eco: %s, clk latency %.1f to %.1f ps at the slow corner, spread %.1f ps" \
    $label $early $late $clock_spread]
}

# Return every cell's master and place, to find what a round of edits changed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Take the wires off every net of a cell that is new, resized or moved since a snapshot, so that
# incremental routing lays them again, and return the number of such cells
proc unroute_changed {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  return $changed
}

# Buffers that may pad a branch of the tiles' tree, each adding a different delay
set pad_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# Return the mean arrival at the slow corner at the clock pins of a list of tiles, over the late derate
proc tiles_mean {tiles} {
  set times [lmap tile $tiles { get_property [get_pins $tile/clk] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times] / 1.05}
}

# Delay each branch of the tiles' tree whose tiles' clock pins are reached more than an aim before
# the latest branch's, by a buffer put ahead of its driver, of the master among the pad masters
# that brings the branch closest to the latest. A copy of the driver alone overshot by up to
# 18 ps and left neighbouring tiles 18.4 ps apart (run R24).
proc pad_tile_branches {aim} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach tile [get_cells -filter "ref_name == kva_tile" *] {
    set name [get_full_name $tile]
    set net [[[$block findInst $name] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict lappend branches [[$iterm getInst] getName] $name }
    }
  }
  set means [dict create]
  dict for {driver tiles} $branches {
    dict set means $driver [tiles_mean $tiles]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {driver mean} $means {
    if {$latest - $mean <= $aim} continue
    set inst [$block findInst $driver]
    set input [$inst findITerm A]
    set feed [$input getNet]
    set net [odb::dbNet_create $block ${driver}_padded]
    $net setSigType CLOCK
    set pad [odb::dbInst_create $block [$inst getMaster] ${driver}_pad]
    [$pad findITerm VDD] connect [$block findNet VDD]
    [$pad findITerm VSS] connect [$block findNet VSS]
    if {[$feed getWire] ne "NULL"} { odb::dbWire_destroy [$feed getWire] }
    $input disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    $input connect $net
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set best [$inst getMaster]
    set best_gap 1e30
    foreach master $::pad_masters {
      $pad swapMaster [[ord::get_db] findMaster $master]
      set gap [expr {abs($latest - [tiles_mean [dict get $branches $driver]])}]
      if {$gap < $best_gap} {
        set best [[ord::get_db] findMaster $master]
        set best_gap $gap
      }
    }
    $pad swapMaster $best
    incr padded
    progress [format "eco: branch %s of the tiles' tree padded by %s, its tiles %.1f ps before the latest, %.1f ps from it after" \
      $driver [$best getName] [expr {$latest - $mean}] $best_gap]
  }
  if {!$padded} {
    progress [format "eco: tiles' tree kept, its branches within %.1f ps" $aim]
  }
  return $padded
}

# Measure the routed clock
extract_routed $build/eco.spef
measure_clock "routed"
report_stage_timing eco_before

# Route again the nets that a round of edits changed, and measure again on new parasitics
proc finish_round {before label} {
  global build top_layer
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  route_detail M2 $top_layer $build/eco_drc.rpt 900
  extract_routed $build/eco.spef
  measure_clock $label
}

# Even out the branches of the tiles' tree. The tiles' root stays where the tree builder put it:
# moving it up the register tree slowed the whole tree through the added load, and on one build
# widened the spread from 72.7 to 86.4 ps and cost 30 ps of setup (run R14).
if {[info exists branch_aim]} {
  set before [cell_places]
  global_route -start_incremental
  if {[pad_tile_branches $branch_aim]} {
    finish_round $before "after padding the tiles' branches"
  } else {
    global_route -end_incremental
  }
}

# Size the delay ahead of the top's register tree again on the extracted wires, so that the
# tiles' registers lie as close to the top's as the buffers allow, and route its nets again
if {[info exists balance_register_tree] && $balance_register_tree} {
  set buffers [register_delay_buffers]
  if {[llength $buffers]} {
    set before [cell_places]
    global_route -start_incremental
    if {[size_register_delay $buffers $register_delay_chains]} {
      finish_round $before "after sizing the register tree's delay"
    } else {
      global_route -end_incremental
    }
  } else {
    progress "eco: no delay ahead of the register tree to size"
  }
}

# Even out the clock trees where the typical slew misses its aim, holding their skew. The spread
# across the tiles is left to the moves above, since the tree repair does not count the tiles'
# insertion delay and changed nothing on the top (run R14).
if {$clock_slew > $slew_aim} {
  trim_clock_tree $slew_aim $spread_aim $platform/rcx_patterns.rules
  extract_routed $build/eco.spef
  measure_clock "after the tree repair"
} else {
  progress [format "eco: clock trees kept, slew within %.1f ps" $slew_aim]
}

# Repair the setup and hold misses left on the extracted wires, legalize, and route the nets of
# every new, resized or moved cell again. A second round takes the setup misses that the first
# round's hold buffers leave: on the top, hold repair after the register tree's delay took setup
# from +21.9 ps to -8.0 ps on the egress_ready port paths.
for {set round 1} {$round <= 2} {incr round} {
  set setup [sta::worst_slack -max -corner slow]
  set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
  if {$setup >= $setup_aim && $hold >= $hold_aim} {
    progress [format "eco: timing kept, setup %.1f ps and hold %.1f ps within their aims" $setup $hold]
    break
  }
  set before [cell_places]
  global_route -start_incremental
  if {$setup < $setup_aim} {
    repair_setup $setup_aim
  }
  unset_case_analysis [get_ports scan_en]
  repair_hold $hold_aim
  read_sdc constraints/$design.sdc
  detailed_placement
  set changed [unroute_changed $before]
  global_route -end_incremental
  route_detail M2 $top_layer $build/eco_drc.rpt 900
  progress "eco: round $round, $changed cells added, resized or moved by the timing repair, their nets routed again"
  extract_routed $build/eco.spef
  measure_clock "after round $round of the timing ECO"
}
report_stage_timing eco

# Save the database
write_db $build/eco.odb
progress "eco: wrote $build/eco.odb"
