# Clock latency across the hierarchy, and the delay that balances the top's registers against
# the tiles'

# Chains of buffers that may delay the top's register tree, each put beside a branch's input,
# from the shortest delay to the longest, of LVT buffers as the trees are. All have two stages,
# so that the ECO can size them either way on the routed wires.
set register_delay_chains {
  {BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L} {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}

# Return the first list of numbers of a Liberty attribute after a marker
proc table_after {text marker attribute} {
  set start [string first $marker $text]
  set start [string first "${attribute}(\"" $text $start]
  set start [expr {$start + [string length $attribute] + 2}]
  split [string range $text $start [expr {[string first "\"" $text $start] - 1}]] ,
}

# Return a tile's insertion delay from its slow model at a clock slew, midway between the
# earliest and the latest path, as the skew check across the hierarchy counts it
proc tile_insertion {slew} {
  set text [read [open build/kva_tile/kva_tile_slow.lib]]
  set slews [table_after $text "lu_table_template(template_16)" index_1]
  set total 0.0
  foreach type {min max} {
    set values [table_after $text "timing_type : ${type}_clock_tree_path;" values]
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
      if {$slew <= [lindex $slews $index]} break
    }
    set low [lindex $slews [expr {$index - 1}]]
    set first [lindex $values [expr {$index - 1}]]
    set share [expr {($slew - $low) / ([lindex $slews $index] - $low)}]
    set total [expr {$total + $first + $share * ([lindex $values $index] - $first)}]
  }
  expr {$total / 2.0}
}

# Return clk's latency at the slow corner at the level's own registers and at each tile's
# registers (its clock pin plus its insertion delay), as two lists. The late arrival over the
# late derate of 1.05 is the midpoint of the early and late arrivals that the skew check takes.
proc clk_latencies {} {
  set registers {}
  set tiles {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    if {[get_property [get_property $cell liberty_cell] name] eq "fakeram_256x64"} continue
    set latency [expr {[get_property $pin arrival_max_rise] / 1.05}]
    if {[get_property $cell is_macro]} {
      lappend tiles [expr {$latency + [tile_insertion [get_property $pin slew_max_rise]]}]
    } else {
      lappend registers $latency
    }
  }
  list $registers $tiles
}

# Return the mean of a list of numbers
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return how far the tiles' registers lie after the top's on average, in ps
proc tile_offset {} {
  lassign [clk_latencies] registers tiles
  expr {[mean $tiles] - [mean $registers]}
}

# Return the pins of the register tree's branches: on each net from the clock port down to the
# tiles' root, every load that is not on that path
proc register_branches {} {
  set block [ord::get_db_block]
  set on_path [[$block findInst tile_clk_root] findITerm A]
  set branches {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [[$on_path getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$iterm ne $on_path} {
        lappend branches $iterm
      }
    }
    if {$driver eq ""} break
    set on_path [[$driver getInst] findITerm A]
    if {$on_path eq "NULL"} break
  }
  return $branches
}

# Put a chain of buffers, one for each master of a list, ahead of each branch of the register
# tree, beside the branch's input, so that the top's registers and SRAMs are clocked later and
# the tiles are not. Each buffer's output net takes another name than the buffer, since a
# netlist reader refuses a cell named like a wire. Return the buffers, first to last in each
# chain.
proc insert_register_delay {masters} {
  set block [ord::get_db_block]
  set buffers {}
  set count 0
  foreach branch [register_branches] {
    lassign [[$branch getInst] getLocation] x y
    set net [$branch getNet]
    $branch disconnect
    foreach master $masters {
      set name clk_register_delay_[incr count]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set delayed [odb::dbNet_create $block ${name}_clk]
      $delayed setSigType CLOCK
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      set net $delayed
    }
    $branch connect $net
  }
  return $buffers
}

# Take the delay buffers out again, joining each chain's load to its input net
proc remove_register_delay {buffers} {
  foreach buffer [lreverse $buffers] {
    set net [[$buffer findITerm A] getNet]
    set delayed [[$buffer findITerm Y] getNet]
    foreach iterm [$delayed getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
  }
}

# Return the delay buffers on the database, first to last in each chain
proc register_delay_buffers {} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_register_delay_(\d+)$} [$inst getName] -> number]} { lappend numbers $number }
  }
  lmap number [lsort -integer $numbers] { $block findInst clk_register_delay_$number }
}

# Try each chain of a list of candidates ahead of the register tree on estimated wires, and keep
# the one that brings the tiles' registers' offset from the top's on average closest to an aim,
# or none where none brings it closer. Return the offset that remains.
proc balance_register_tree {candidates aim} {
  set best {}
  set best_offset [tile_offset]
  progress [format "clock: tiles' registers %+.1f ps from the top's on average, on estimated wires" $best_offset]
  foreach chain $candidates {
    set buffers [insert_register_delay $chain]
    estimate_parasitics -placement
    set offset [tile_offset]
    progress [format "clock: %s ahead of each register branch leaves the tiles %+.1f ps from the top's registers" \
      [join $chain ", "] $offset]
    if {abs($offset - $aim) < abs($best_offset - $aim)} {
      set best $chain
      set best_offset $offset
    }
    remove_register_delay $buffers
  }
  if {[llength $best]} {
    insert_register_delay $best
    progress [format "clock: %s kept ahead of each register branch, tiles %+.1f ps from the top's registers" \
      [join $best ", "] $best_offset]
  } else {
    progress "clock: no delay ahead of the register tree, since none brings the tiles closer"
  }
  estimate_parasitics -placement
  return $best_offset
}

# Give the delay buffers on a routed database the masters, among the candidates with chains of
# the same length, that bring the tiles' registers closest to the top's with the parasitics in
# hand. Return 1 if the masters changed.
proc size_register_delay {buffers candidates} {
  set length [expr {[llength $buffers] / [llength [register_branches]]}]
  set kept [lmap buffer [lrange $buffers 0 [expr {$length - 1}]] { [$buffer getMaster] getName }]
  set best $kept
  set best_offset [tile_offset]
  progress [format "eco: %s ahead of each register branch leaves the tiles %+.1f ps from the top's registers" \
    [join $kept ", "] $best_offset]
  foreach chain $candidates {
    if {[llength $chain] != $length || $chain eq $kept} continue
    set_register_delay $buffers $chain
    set offset [tile_offset]
    progress [format "eco: %s ahead of each register branch leaves the tiles %+.1f ps from the top's registers" \
      [join $chain ", "] $offset]
    if {abs($offset) < abs($best_offset)} {
      set best $chain
      set best_offset $offset
    }
  }
  set_register_delay $buffers $best
  progress [format "eco: %s kept ahead of each register branch, tiles %+.1f ps from the top's registers" \
    [join $best ", "] $best_offset]
  expr {$best ne $kept}
}

# Give each chain of delay buffers the masters of a list, in order
proc set_register_delay {buffers chain} {
  set index 0
  foreach buffer $buffers {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $chain [expr {$index % [llength $chain]}]]]
    incr index
  }
}

# Return the mean latency at the slow corner of a clock's registers at this level, tiles and SRAMs
# left out, as clk_latencies counts them
proc register_latency {clock} {
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
    lappend latencies [expr {[get_property $pin arrival_max_rise] / 1.05}]
  }
  mean $latencies
}

# Put a chain of buffers between a clock port and its tree, beside the tree's root, and return
# the buffers. The tree's nets keep their names.
proc insert_root_delay {port masters} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  foreach iterm $loads { $iterm disconnect }
  set buffers {}
  set count 0
  foreach master $masters {
    set name ${port}_root_delay_[incr count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set delayed [odb::dbNet_create $block ${name}_clk]
    $delayed setSigType CLOCK
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $delayed
  }
  foreach iterm $loads { $iterm connect $net }
  return $buffers
}

# Delay a clock's tree at its root by the chain of buffers, one to a most of a master, that brings
# its registers' mean latency closest to that of another clock's registers on estimated wires.
# Return the difference that remains, in ps.
proc balance_clock_root {clock reference master most} {
  set aim [register_latency $reference]
  set best 0
  set best_offset [expr {[register_latency $clock] - $aim}]
  progress [format "clock: %s's registers %+.1f ps from %s's on average, on estimated wires" $clock $best_offset $reference]
  for {set stages 1} {$stages <= $most} {incr stages} {
    set buffers [insert_root_delay $clock [lrepeat $stages $master]]
    estimate_parasitics -placement
    set offset [expr {[register_latency $clock] - $aim}]
    remove_register_delay $buffers
    if {abs($offset) < abs($best_offset)} {
      set best $stages
      set best_offset $offset
    }
    if {$offset > 0} break
  }
  if {$best} {
    insert_root_delay $clock [lrepeat $best $master]
  }
  estimate_parasitics -placement
  progress [format "clock: %d of %s at %s's root, its registers %+.1f ps from %s's" $best $master $clock $best_offset $reference]
  return $best_offset
}
