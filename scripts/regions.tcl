# Logic regions of a level and their use, for the floorplan check and the layout targets check

# Return the standard cell area, counting each cell where its centre lies, and the row area
# inside a box in microns, both in um2
proc region_usage {block cells dbu x0 y0 x1 y1} {
  set cell_area 0.0
  foreach inst $cells {
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
    set y [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set b [$row getBBox]
    set width [expr {min([$b xMax] / $dbu, $x1) - max([$b xMin] / $dbu, $x0)}]
    set height [expr {min([$b yMax] / $dbu, $y1) - max([$b yMin] / $dbu, $y0)}]
    if {$width > 0 && $height > 0} { set row_area [expr {$row_area + $width * $height}] }
  }
  list $cell_area $row_area
}

# Return the logic regions of a level as names and boxes in microns: the tile's core, or the
# top's west and east regions beside the rows of tiles and the spine channel between the rows.
# The tiles are a dictionary of index and box in microns; the top needs all 16.
proc logic_regions {block dbu level tiles} {
  set core [$block getCoreArea]
  lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$v / $dbu} }] \
    core_x0 core_y0 core_x1 core_y1
  if {$level eq "kva_tile"} {
    return [list core [list $core_x0 $core_y0 $core_x1 $core_y1]]
  }
  if {[dict size $tiles] != 16} { return {} }
  set row_x0 [tcl::mathfunc::min {*}[lmap {index b} $tiles { lindex $b 0 }]]
  set row_x1 [tcl::mathfunc::max {*}[lmap {index b} $tiles { lindex $b 2 }]]
  set south_top [tcl::mathfunc::max {*}[lmap {index b} $tiles { expr {$index < 8 ? [lindex $b 3] : $core_y0} }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap {index b} $tiles { expr {$index >= 8 ? [lindex $b 1] : $core_y1} }]]
  list \
    west [list $core_x0 $core_y0 $row_x0 $core_y1] \
    spine [list $row_x0 $south_top $row_x1 $north_bottom] \
    east [list $row_x1 $core_y0 $core_x1 $core_y1]
}
