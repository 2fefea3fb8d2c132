# Clock latency by branch

set level $::env(LEVEL)
set layout $::env(BUILD)
set tile_dir [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : $layout}]
set inputs [list $layout/final.odb $layout/final.spef constraints/$level.sdc]
if {$level eq "fantail_kva"} {
  lappend inputs $tile_dir/kva_tile.lef $tile_dir/kva_tile_slow.lib
} elseif {$level ne "kva_tile"} {
  puts "Error: LEVEL must be kva_tile or fantail_kva, not $level"
  exit 1
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# Read the slow corner, with the tile and SRAM views at the top
set ::env(CORNER) slow
set ::env(BUILD_DIR) $layout
if {$level eq "fantail_kva"} {
  set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $tile_dir/kva_tile.lef]
  set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $tile_dir/kva_tile_CORNER.lib]
}
source flow/common/setup.tcl
source flow/common/clock_balance.tcl
set_thread_count 4
read_db $layout/final.odb
read_spef $layout/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
progress "branches: $level read from $layout at the slow corner"
set block [ord::get_db_block]

# Return an object's name without the escapes of the database
proc plain {object} {
  string map {\\ {}} [$object getName]
}

# Return a pin's latency, the late arrival over the late derate
proc latency {iterm} {
  set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e5} {
    error "no clock arrival at [plain [$iterm getInst]]/[plain [$iterm getMTerm]]"
  }
  expr {$arrival / 1.05}
}

# Return the tile's insertion delay of a type (min or max) at a clock slew from its slow model
if {$level eq "fantail_kva"} {
  set file [open $tile_dir/kva_tile_slow.lib]
  set tile_model [read $file]
  close $file
}
proc insertion {type slew} {
  set slews [table_after $::tile_model "lu_table_template(template_16)" index_1]
  set values [table_after $::tile_model "timing_type : ${type}_clock_tree_path;" values]
  if {[llength $slews] < 2 || [llength $slews] != [llength $values]} {
    error "no ${type}_clock_tree_path table in $::tile_dir/kva_tile_slow.lib"
  }
  for {set index 1} {$index < [llength $slews] - 1} {incr index} {
    if {$slew <= [lindex $slews $index]} break
  }
  set low [lindex $slews [expr {$index - 1}]]
  set first [lindex $values [expr {$index - 1}]]
  set share [expr {($slew - $low) / ([lindex $slews $index] - $low)}]
  expr {$first + $share * ([lindex $values $index] - $first)}
}

# Return the clock-network output of an instance: its output pin that the timer counts as a clock
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      return $iterm
    }
  }
  return ""
}

# Label the top's register branches, each by the net that feeds it
set branch_of [dict create]
if {$level eq "fantail_kva"} {
  foreach iterm [register_branches] {
    dict set branch_of $iterm "below [plain [$iterm getInst]] on [plain [$iterm getNet]]"
  }
  dict set branch_of [[$block findInst tile_clk_root] findITerm A] "tile_clk"
}

# Walk each clock from its port through every cell that passes it on, and collect the sinks
set network {}
set sinks {}
foreach port [expr {$level eq "fantail_kva" ? {clk axi_clk} : {clk}}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "Error: no clock port $port"
    exit 1
  }
  set queue [list [list [$bterm getNet] $port ungated]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net branch gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set here [expr {[dict exists $branch_of $iterm] ? [dict get $branch_of $iterm] : $branch}]
      set output [expr {[[$inst getMaster] isBlock] ? "" : [clock_output $inst]}]
      if {$output eq ""} {
        lappend sinks [list $iterm $here $gate]
        continue
      }
      lappend network $inst
      set next_gate [expr {[[$inst getMaster] isSequential] ? [plain $inst] : $gate}]
      lappend queue [list [$output getNet] $here $next_gate]
    }
  }
}
progress "branches: [llength $network] clock-network cells, [llength $sinks] sinks"

# Write the clock-network cells for the power breakdown
if {[info exists ::env(CLOCK_CELLS)] && $::env(CLOCK_CELLS) ne ""} {
  set file [open $::env(CLOCK_CELLS) w]
  puts $file [join [lsort [lmap inst $network { plain $inst }]] \n]
  close $file
  progress "branches: wrote $::env(CLOCK_CELLS)"
}

# Sort the sinks into groups
set groups [dict create]
set tile_pins {}
set others {}
foreach sink $sinks {
  lassign $sink iterm branch gate
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set time [latency $iterm]
  if {$master eq "kva_tile"} {
    lappend tile_pins $iterm
    dict lappend groups "tile clock pins" $time
  } elseif {$master eq "fakeram_256x64"} {
    dict lappend groups "SRAM clock pins" $time
  } elseif {![[$inst getMaster] isSequential]} {
    lappend others "[plain $inst]/[plain [$iterm getMTerm]]"
  } elseif {$level eq "kva_tile"} {
    dict lappend groups "clk registers [expr {$gate eq "ungated" ? "ungated" : "below $gate"}]" $time
  } elseif {$branch eq "axi_clk"} {
    dict lappend groups "axi_clk registers" $time
  } else {
    dict lappend groups "clk registers $branch" $time
  }
}
if {[llength $others]} {
  puts "Error: [llength $others] clock loads are neither registers nor macros, such as [lindex $others 0]"
  exit 1
}

# Add the tiles' registers, behind each tile's pin by its insertion delay
foreach iterm $tile_pins {
  set pin [sta::db_to_sta_pin $iterm]
  set slew [get_property $pin slew_max_rise]
  set time [latency $iterm]
  dict lappend groups "tile registers, midway insertion" [expr {$time + ([insertion min $slew] + [insertion max $slew]) / 2.0}]
  dict lappend groups "tile registers, latest" [expr {$time + [insertion max $slew]}]
}

# Report each group
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
puts ""
puts [format "%-66s %6s %8s %8s %8s" group sinks "min ps" "mean ps" "max ps"]
foreach name [lsort -dictionary [dict keys $groups]] {
  set times [dict get $groups $name]
  puts [format "%-66s %6d %8.1f %8.1f %8.1f" $name [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
puts ""

# Compare the clocks and find the latest register over the flat design
set top_registers {}
dict for {name times} $groups {
  if {[string match "clk registers *" $name]} { lappend top_registers {*}$times }
}
set latest [tcl::mathfunc::max {*}$top_registers]
puts [format "clk registers at this level: %d, mean %.1f ps, latest %.1f ps" [llength $top_registers] [mean $top_registers] $latest]
if {[dict exists $groups "axi_clk registers"]} {
  set axi [dict get $groups "axi_clk registers"]
  puts [format "axi_clk registers: mean %.1f ps, %+.1f ps from clk's registers at this level" [mean $axi] [expr {[mean $axi] - [mean $top_registers]}]]
}
if {[dict exists $groups "tile registers, latest"]} {
  set tiles [dict get $groups "tile registers, latest"]
  set midway [dict get $groups "tile registers, midway insertion"]
  puts [format "tile registers: mean %.1f ps with midway insertion, %+.1f ps from the top's registers" [mean $midway] [expr {[mean $midway] - [mean $top_registers]}]]
  puts [format "latest register over the flat design: %.1f ps (top %.1f ps, tiles %.1f ps with the max clock tree path)" \
    [expr {max($latest, [tcl::mathfunc::max {*}$tiles])}] $latest [tcl::mathfunc::max {*}$tiles]]
  puts [format "tile model: clock tree path %.1f to %.1f ps at zero slew" [insertion min 0] [insertion max 0]]
}

# Trace the stages from clk to its latest register
set last ""
set last_time -1e30
foreach sink $sinks {
  lassign $sink iterm branch
  if {$branch ne "axi_clk" && [[[$iterm getInst] getMaster] isSequential] && [set time [latency $iterm]] > $last_time} {
    set last $iterm
    set last_time $time
  }
}
set stages {}
set iterm $last
while {[llength [[$iterm getNet] getBTerms]] == 0} {
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq ""} {
    puts "Error: no driver of [plain [$iterm getNet]]"
    exit 1
  }
  set inst [$driver getInst]
  set fanout [llength [lmap load [[$driver getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
  lappend stages [format "  %-52s %-20s %7.1f %6d" [plain $inst] [plain [$inst getMaster]] [latency $driver] $fanout]
  set iterm ""
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $input]]} { set iterm $input }
  }
  if {$iterm eq ""} {
    puts "Error: no clock input on [plain $inst]"
    exit 1
  }
}
puts [format "stages from clk to the latest register, %s at %.1f ps:" [plain [$last getInst]] $last_time]
puts [format "  %-52s %-20s %7s %6s" cell master "out ps" fanout]
puts [join [lreverse $stages] \n]
progress "branches: done"
