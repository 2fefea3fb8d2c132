# Clock delay fault for the flat checks' tests

# Pick the clock pin to delay and the cell pin behind it: tile 5's clock pin at the top, or at the
# tile level one west chain register, which must then break the 100 ps spread on its own. At the
# top the delay is 20 ps more than the hold slack of the worst path from a top register into tile 5,
# and at least 60 ps.
if {$level eq "fantail_kva"} {
  set pin [get_pins u_tile_5/clk]
  set probe [get_pins -of_objects [get_nets u_tile_5/clk] -filter "direction == input"]
  set top_registers {}
  foreach register [all_registers -cells] {
    if {![string match u_tile_* [get_full_name $register]]} { lappend top_registers $register }
  }
  set inputs [get_pins u_tile_5/* -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -from $top_registers -through $inputs -group_path_count 1]
  if {[llength $paths] == 0} { error "fault: no path from a top register into u_tile_5" }
  set worst [get_property [lindex $paths 0] slack]
  set delay [expr {max(60.0, $worst + 20.0)}]
  puts [format "fault: worst hold slack from the top into u_tile_5 %.1f ps" $worst]
} else {
  set pin [get_pins {u_chain.west_data\[3\]$_DFF_P_/CLK}]
  set probe $pin
  set delay 100.5
}
if {[llength $pin] != 1 || [llength $probe] != 1} { error "fault: no single clock pin to delay" }

# Put hold buffers between the pin and its net until the clock behind it comes the delay later
set before [get_property $probe arrival_min_rise]
set net [get_nets -of_objects $pin]
set buffers 0
while {[get_property $probe arrival_min_rise] - $before < $delay} {
  if {[incr buffers] > 20} { error "fault: 20 buffers did not delay [get_full_name $pin] by $delay ps" }
  set buffer [make_instance clock_fault_$buffers HB4xp67_ASAP7_75t_R]
  set output [make_net clock_fault_net_$buffers]
  disconnect_pin $net $pin
  connect_pin $net [get_pins clock_fault_$buffers/A]
  connect_pin $output [get_pins clock_fault_$buffers/Y]
  connect_pin $output $pin
  set net $output
}
puts [format "fault: clock at %s %.1f ps later behind %d buffers" [get_full_name $pin] \
  [expr {[get_property $probe arrival_min_rise] - $before}] $buffers]
