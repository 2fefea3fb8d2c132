# Clock skew across the hierarchy

source scripts/flat_session.tcl

# Return a pin's clock latency, midway between its early and late arrival, so that the OCV derates cancel
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Take the latency of every register clock pin, leaving out the SRAMs and clock gates
set latencies [dict create]
set left_out 0
set shared {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    incr left_out
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    lappend shared "[get_full_name $pin] ($clocks)"
    continue
  }
  dict set latencies [lindex $clocks 0] [get_full_name $pin] [latency $pin]
}
if {[llength $shared]} {
  result 0 skew/clocks "[llength $shared] register clock pins reached by no clock or by several, such as [lindex $shared 0]"
}
set falling [llength [all_registers -fall_clock [all_clocks] -clock_pins -edge_triggered]]
if {$falling} {
  result 0 skew/edges "$falling registers take a falling clock edge, which this check does not measure"
}
puts "skew: [join [lmap clock [dict keys $latencies] { format "%s %d" $clock [dict size [dict get $latencies $clock]] }] {, }] register clock pins, $left_out SRAM and clock gate pins left out"

# Return the earliest and latest pins of a dictionary of latencies, and their mean
proc spread {pins} {
  set order [lsort -real -stride 2 -index 1 $pins]
  set times [dict values $pins]
  list [lindex $order 0] [lindex $order 1] [lindex $order end-1] [lindex $order end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Log each level's share of the spread
foreach clock [dict keys $latencies] {
  set levels [dict create]
  dict for {pin time} [dict get $latencies $clock] {
    dict lappend levels [owner $pin] $time
  }
  foreach name [lsort -dictionary [dict keys $levels]] {
    set times [dict get $levels $name]
    puts [format "skew: %-7s %-11s %6d registers, latency %.1f to %.1f ps" $clock $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Judge the spread of each clock's register latencies across the hierarchy
set means [dict create]
foreach clock [lsort -decreasing [dict keys $latencies]] {
  lassign [spread [dict get $latencies $clock]] early_pin early late_pin late mean
  dict set means $clock $mean
  set where [expr {$level eq "fantail_kva" ? "the top and [llength $tiles] tiles" : "the tile"}]
  result [expr {$late - $early <= 100.0}] skew/$clock [format "%.1f ps from %.1f ps at %s to %.1f ps at %s, over %s, at most 100 ps" \
    [expr {$late - $early}] $early $early_pin $late $late_pin $where]
}
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
  puts [format "skew: axi_clk registers %.1f ps from clk registers on average" \
    [expr {[dict get $means axi_clk] - [dict get $means clk]}]]
}
if {![dict exists $means clk]} {
  result 0 skew/clk "no register clock pin of clk found"
}

# Judge the mean of axi_clk's registers against that of the top's own clk registers
if {$level eq "fantail_kva"} {
  set own_clk {}
  if {[dict exists $latencies clk]} {
    dict for {pin time} [dict get $latencies clk] {
      if {[owner $pin] eq $level} { lappend own_clk $time }
    }
  }
  if {![dict exists $means axi_clk] || ![llength $own_clk]} {
    result 0 skew/axi_clk_mean "no register clock pin of axi_clk, or none of clk at the top"
  } else {
    set axi_mean [dict get $means axi_clk]
    set clk_mean [expr {[tcl::mathop::+ {*}$own_clk] / [llength $own_clk]}]
    set offset [expr {$axi_mean - $clk_mean}]
    result [expr {abs($offset) <= 30.0}] skew/axi_clk_mean [format \
      "axi_clk mean %.1f ps over %d registers, %.1f ps from the top's clk mean %.1f ps over %d, mean of early and late arrival, within 30 ps either way" \
      $axi_mean [dict size [dict get $latencies axi_clk]] $offset $clk_mean [llength $own_clk]]
  }

  # Judge the latest register clock over the top and its tiles
  set latest_pin {}
  set latest 0.0
  set latest_clock {}
  foreach clock [dict keys $latencies] {
    lassign [spread [dict get $latencies $clock]] first_pin first pin time
    if {$latest_pin eq "" || $time > $latest} {
      set latest_pin $pin
      set latest $time
      set latest_clock $clock
    }
  }
  if {$latest_pin eq ""} {
    result 0 skew/latest "no register clock pin measured"
  } else {
    result [expr {$latest <= 580.0}] skew/latest [format \
      "latest register clock %.1f ps at %s (%s), over the top and %d tiles, mean of early and late arrival, at most 580 ps" \
      $latest $latest_pin $latest_clock [llength $tiles]]
  }
} else {
  puts "skew: the axi_clk mean and the latest register clock are items of the top"
}

# Measure the arrival at the cell behind each tile's clock pin, and judge the steps between neighbours
if {$level eq "fantail_kva"} {
  set arrivals [dict create]
  foreach tile $tiles {
    set loads [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"]
    if {[llength $loads] != 1} {
      result 0 skew/$tile "[llength $loads] cells behind the clock pin, one expected"
      continue
    }
    dict set arrivals $tile [latency $loads]
    puts [format "skew: %-9s clock pin %.1f ps at %s" $tile [dict get $arrivals $tile] [get_full_name $loads]]
  }
  foreach {item first last step} {tiles/row0 0 6 1 tiles/row1 8 14 1 tiles/rows 0 7 8} {
    set widest 0.0
    set pair {}
    set unmeasured {}
    for {set index $first} {$index <= $last} {incr index} {
      set here u_tile_$index
      set next u_tile_[expr {$index + $step}]
      if {![dict exists $arrivals $here] || ![dict exists $arrivals $next]} {
        lappend unmeasured "$here-$next"
        continue
      }
      set gap [expr {abs([dict get $arrivals $here] - [dict get $arrivals $next])}]
      if {$pair eq "" || $gap > $widest} {
        set widest $gap
        set pair "$here and $next"
      }
    }
    if {[llength $unmeasured]} {
      result 0 skew/$item "pairs [join $unmeasured {, }] unmeasured"
    } else {
      result [expr {$widest <= 15.0}] skew/$item [format "largest step %.1f ps between %s, at most 15 ps" $widest $pair]
    }
  }
} else {
  puts "skew: the steps between neighbouring tiles' clock pins are items of the top"
}

finish skew
