# Flat timing across the hierarchy

source scripts/flat_session.tcl

# Return the worst path of a search, or nothing
proc worst_path {side options} {
  lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$options] 0
}

# Judge the worst path of a class of paths against its least slack and write its worst paths to
# the report
proc judge_paths {item side report options {bound 0.0}} {
  set path [worst_path $side $options]
  if {$path eq ""} {
    result 0 $item "no path found"
    return
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set text [format "worst %.1f ps from %s to %s" $slack $start $end]
  if {$bound != 0.0} { append text [format ", at least %.0f ps" $bound] }
  result [expr {$slack >= $bound}] $item $text
  set file [open $report a]
  puts $file "\n$item"
  close $file
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded {*}$options >> $report
}

# Find the paths that cross a level's boundary
if {$level eq "fantail_kva"} {
  set tile_inputs {}
  set tile_outputs {}
  foreach pin [get_pins -of_objects $tile_cells] {
    if {[get_name $pin] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend tile_inputs $pin } else { lappend tile_outputs $pin }
  }
  set top_registers {}
  foreach cell [all_registers -cells] {
    if {[owner [get_full_name $cell]] eq $level} { lappend top_registers $cell }
  }
  puts "timing: [llength $tile_inputs] tile input pins, [llength $tile_outputs] tile output pins, [llength $top_registers] top registers"
  set crossings [list \
    tile-tile [list -through $tile_outputs -through $tile_inputs] \
    top-tile [list -from $top_registers -through $tile_inputs] \
    tile-top [list -through $tile_outputs -to $top_registers]]

  # Judge the registers' paths as one item and the ports' as two more. The port budgets count
  # from the mean clock arrival at the registers, which here takes in the tiles' own, so the
  # ports pass only while the tiles' registers are balanced against the top's.
  set judged [list -from [all_registers] -to [all_registers]]
  lappend crossings inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]
} else {
  set crossings [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]]
  set judged {}
}

# Time setup at the slow corner and hold at both
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set item $mode/$corner/$check
  set report_file ${mode}_${corner}_$check.rpt
  set failing_paths [find_timing_paths -path_delay $side -slack_max -0.001 -group_path_count 10000 -endpoint_path_count 1 {*}$judged]
  set failing [llength $failing_paths]
  set tns 0.0
  foreach failed $failing_paths {
    set tns [expr {$tns + [get_property $failed slack]}]
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded {*}$judged > $out/$report_file
  set path [worst_path $side $judged]
  if {$path eq ""} {
    result 0 $item "no path found"
    continue
  }
  set wns [get_property $path slack]

  result [expr {$wns >= 0}] $item [format "WNS %.1f ps, TNS %.1f ps, %s%d failing endpoints, worst from %s to %s" \
    $wns $tns [expr {$failing >= 10000 ? "at least " : ""}] $failing \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

  # Judge the paths across the level's boundary. Setup on the ports must keep 10 ps of slack.
  foreach {kind options} $crossings {
    set bound [expr {$side eq "max" && $kind in {inputs outputs} ? 10.0 : 0.0}]
    judge_paths $item/$kind $side $out/$report_file $options $bound
  }
}

puts "timing: worst paths in $out/${mode}_${corner}_*.rpt"
finish flat-timing
