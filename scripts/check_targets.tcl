# Layout targets of one level

set level $::env(LEVEL)
set stage $::env(STAGE)
set database $::env(BUILD_DIR)/$stage.odb

set failures 0
proc result {ok item text} {
  global failures
  puts [format "%-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr failures }
}
proc finish {} {
  global failures
  puts "targets: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

if {![file exists $database]} {
  result 0 inputs "missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "session: $level from $database"

# Apply a deliberate fault, for the test that shows the check fails
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "session: applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}

# Return a rectangle, or the box of an object, in microns
proc microns {rect} {
  global dbu
  list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]
}
proc box {object} {
  microns [$object getBBox]
}

# Sort the instances into standard cells and tiles, leaving out fillers, taps and SRAMs
set cells {}
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "kva_tile"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set tiles $index [box $inst]
  } elseif {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

source scripts/regions.tcl

# Measure the utilization of the tile's core, or of each logic region of the top
set regions [logic_regions $block $dbu $level $tiles]
if {$level eq "fantail_kva" && [dict size $tiles] != 16} {
  result 0 $stage/tiles "[dict size $tiles] tiles found, 16 expected"
}
foreach {name region} $regions {
  lassign [region_usage $block $cells $dbu {*}$region] cell_area row_area
  if {$row_area <= 0} {
    result 0 $stage/utilization/$name "no rows in [lmap v $region { format %.1f $v }]"
    continue
  }
  set percent [expr {100 * $cell_area / $row_area}]
  set text [format "%.1f%% of %.0f um2 of rows" $percent $row_area]
  if {$stage eq "placed"} {
    result [expr {$percent <= 60.0}] $stage/utilization/$name "$text, 52% at the start and at most 60% after repair"
  } else {
    puts [format "%-4s %-30s %s" INFO $stage/utilization/$name "$text, a figure only, since the 52% target is judged at placement"]
  }
}
if {$stage ne "final"} { finish }

# Count the SLVT cells
set slvt [llength [lsearch -all -glob [lmap inst $cells { [$inst getMaster] getName }] *_SL]]
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
result [expr {[llength $cells] && $share <= 32.0}] $stage/slvt \
  [format "%.1f%%, %d of %d cells, at most 32%%" $share $slvt [llength $cells]]

# Measure the channels between the tiles of each row, and the cells in them
if {$level eq "fantail_kva" && [dict size $tiles] == 16} {
  set widths {}
  set crowded 0
  foreach first {0 8} {
    for {set index $first} {$index < $first + 7} {incr index} {
      lassign [dict get $tiles $index] - y0 east y1
      set west [lindex [dict get $tiles [expr {$index + 1}]] 0]
      lappend widths [expr {$west - $east}]
      foreach inst $cells {
        lassign [box $inst] cx0 cy0 cx1 cy1
        if {$cx1 > $east && $cx0 < $west && $cy1 > $y0 && $cy0 < $y1} { incr crowded }
      }
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set narrowest [tcl::mathfunc::min {*}$widths]
  result [expr {$widest <= 12.0 && $narrowest >= 0 && !$crowded}] $stage/channels \
    [format "14 channels %.2f to %.2f um wide, at most 12 um, %d cells in them" $narrowest $widest $crowded]
}

# Sum the register file's area, and count its storage registers: query, accumulators and flags of four heads
if {$level eq "kva_tile"} {
  set area 0.0
  set count 0
  set storage 0
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_regfile.* $name]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^u_regfile\.g_head\[\d\]\.(query|accumulator|flag)\[} $name]} { incr storage }
  }
  set expected [expr {4 * 8 * (16 + 32 + 1)}]
  result [expr {$storage == $expected}] $stage/regfile/area \
    [format "%.1f um2 in %d cells, %d of %d storage registers" $area $count $storage $expected]
}

finish
