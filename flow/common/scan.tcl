# Scan insertion

# Swap each plain flop for its scan twin, with the enable on the scan_en net
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]

    # Keep the reset synchronizers' clocked stages out of the chains, since the first of them
    # samples a net that falls asynchronously
    if {[string match {*reset_sync[./]*} [string map {\\ {}} $name]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# Return the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on a flop's output, made if it has none
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Return the scan flops that a clock reaches, as {x y inst}
proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {$clock ni [lmap found $clocks { get_name $found }]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $flops
}

# Order flops in columns that run down and up in turn, starting at the north or south edge
proc snake_order {flops start} {
  set columns [expr {2 * max(1, round(sqrt([llength $flops]) / 8.0))}]
  set per_column [expr {int(ceil([llength $flops] / double($columns)))}]
  set by_x [lsort -integer -index 0 $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set down [expr {($column % 2 == 0) == ($start eq "north")}]
    lappend order {*}[lsort -integer -index 1 {*}[expr {$down ? "-decreasing" : "-increasing"}] $part]
  }
  return $order
}

# Stitch the flops of one clock into chains by place, west to east, and return their lengths
proc stitch_scan_chains {clock scan_ins scan_outs start} {
  set block [ord::get_db_block]
  set flops [lsort -integer -index 0 [scan_flops $clock]]
  set count [llength $scan_ins]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  set lengths {}
  set chain 0
  foreach scan_in $scan_ins scan_out $scan_outs {
    set part [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set previous [port_net $scan_in]
    foreach flop [snake_order $part $start] {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # Drop the tie cell on the scan output and drive the port from the last flop
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[[$iterm getInst] getMaster] getName]
        if {![string match TIE* $driver]} { error "$scan_out is driven by $driver, not by a tie cell" }
        odb::dbInst_destroy [$iterm getInst]
      }
      $bterm disconnect
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $previous
    lappend lengths [llength $part]
    incr chain
  }
  return $lengths
}

# Return the scan flop whose SI a flop's QN drives, directly or through the buffers that design
# repair put on the net, or nothing
proc next_in_chain {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} { return $inst }
        if {[string match BUF* $master]} { lappend next_nets [[$inst findITerm Y] getNet] }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Return the runs of scan flops that follow each other directly, each from its first flop
proc scan_runs {} {
  set block [ord::get_db_block]
  set flops {}
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set next [next_in_chain $inst]
    if {$next ne ""} { dict set has_previous [$next getName] 1 }
  }
  set runs {}
  foreach flop $flops {
    if {[dict exists $has_previous [$flop getName]]} continue
    set run [list $flop]
    while {[set next [next_in_chain [lindex $run end]]] ne ""} { lappend run $next }
    lappend runs $run
  }
  return $runs
}

# Return the earliest arrival of the clock at a flop's clock pin
proc clock_arrival {flop} {
  set pin [get_pins -quiet "[$flop getName]/CLK"]
  if {![llength $pin]} { error "scan: no clock pin found for [$flop getName]" }
  get_property $pin arrival_min_rise
}

# Order each run of scan flops again by the leaf of the clock tree that clocks them, leaving its
# ends in place. Chains stitched by place before the tree crossed between leaves on about half
# of their links, with the capturing flop up to 25 ps later at FF, and hold repair padded them.
# Within a run, each leaf's flops now follow each other, and the leaves follow from the latest
# clock to the earliest, so that a link between leaves never captures later than it launches.
# Return the links between leaves before and after.
proc order_scan_runs_by_leaf {} {
  set before 0
  set after 0
  foreach run [scan_runs] {
    if {[llength $run] < 4} continue
    set leaves [dict create]
    foreach flop [lrange $run 1 end-1] {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $flop
    }
    set arrivals {}
    dict for {leaf flops} $leaves { lappend arrivals [list $leaf [clock_arrival [lindex $flops 0]]] }
    set order [list [lindex $run 0]]
    foreach pair [lsort -real -decreasing -index 1 $arrivals] {
      lappend order {*}[dict get $leaves [lindex $pair 0]]
    }
    lappend order [lindex $run end]
    incr before [leaf_changes $run]
    incr after [leaf_changes $order]

    # Connect each flop's SI to the QN net of the flop ahead of it
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      set flop [lindex $order $index]
      set iterm [$flop findITerm SI]
      $iterm disconnect
      $iterm connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    }
    set last [lindex $order end]
    set iterm [$last findITerm SI]
    $iterm disconnect
    $iterm connect [[[lindex $order end-1] findITerm QN] getNet]
  }
  remove_unloaded_buffers
  list $before $after
}

# Remove the buffers that drive nothing, as those that served only a scan input before the
# chains were ordered again
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getBTerms]]} continue
      if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# Return how often a list of flops changes leaf from one flop to the next
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}
