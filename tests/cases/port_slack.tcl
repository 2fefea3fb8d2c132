# Port path fault for the flat timing check's test

# Return the worst setup path of a class of port paths
proc worst_port_path {options} {
  lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$options] 0
}

# Lengthen the port's wire on the worst setup path from the inputs and on the worst to the outputs
# until each keeps about 5 ps. That passes a bar at 0 and must fail the 10 ps that the ports need.
# The late derate scales the wire's delay, so the slack is read at two delays and the wire set
# from the line through them.
foreach {kind options} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
  set path [worst_port_path $options]
  if {$path eq ""} { error "fault: no setup path of the $kind" }
  set slack [get_property $path slack]
  if {$slack <= 5.0} {
    puts [format "fault: the %s' worst setup path keeps %.1f ps already, so it is left as it is" $kind $slack]
    continue
  }
  set points [get_property $path points]
  set wire [expr {$kind eq "inputs" ? [lrange $points 0 1] : [lrange $points end-1 end]}]
  lassign [lmap point $wire { get_property $point pin }] from to
  lassign [lmap point $wire { get_property $point arrival }] from_arrival to_arrival
  set base [expr {$to_arrival - $from_arrival}]
  set_assigned_delay -net -max -from $from -to $to $base
  set base_slack [get_property [worst_port_path $options] slack]
  set_assigned_delay -net -max -from $from -to $to [expr {$base + $slack - 5.0}]
  set slope [expr {($base_slack - [get_property [worst_port_path $options] slack]) / ($slack - 5.0)}]
  if {$slope <= 0.0} { error "fault: the wire to [get_full_name $to] did not change the $kind' slack" }
  set delay [expr {$base + ($base_slack - 5.0) / $slope}]
  set_assigned_delay -net -max -from $from -to $to $delay
  puts [format "fault: the %s' worst setup path from %.1f to %.1f ps, the wire from %s to %s set to %.1f ps" \
    $kind $slack [get_property [worst_port_path $options] slack] [get_full_name $from] [get_full_name $to] $delay]
}
