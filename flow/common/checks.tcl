# Stage checks

# Fail on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set text [string trim [read [open $report]]]
  if {$text ne ""} {
    puts $text
    error "constraints leave paths untimed, see $report"
  }
  progress "check: every endpoint constrained"
}

# Fail on a supply pin off VDD or VSS, or a cell that the grid does not reach
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open }
    }
  }
  if {$open} { error "$open supply pins are not on VDD or VSS" }
  check_power_grid -net VDD
  check_power_grid -net VSS
  progress "check: every supply pin on its net and grid"
}

# Fail on a cell or macro that is not legally placed
proc check_legal {report} {
  check_placement -verbose -report_file_name $report
  progress "check: placement legal"
}

# Report cells, area, utilization and flavours
proc report_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  progress [format "size: %d cells, %.1f um2, utilization %.1f%% of the rows, SLVT %.1f%%" \
    $cells $area [expr {100 * $area / $row_area}] [expr {100.0 * $slvt / $cells}]]
}

# Report setup at the slow corner and hold at both corners, with the worst paths in files
proc report_stage_timing {stage} {
  global build
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/${stage}_hold.rpt
  progress [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner" $stage \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  progress [format "%s: hold WNS %.1f ps at the slow corner, %.1f ps at the fast corner" $stage \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
