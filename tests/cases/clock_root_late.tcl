# Clock root fault for the skew check's test

# Find the cells behind the top's clk port, and one of them to measure the delay at
set port_net [get_nets -of_objects [get_ports clk]]
set loads [get_pins -of_objects $port_net -filter "direction == input"]
if {![llength $loads]} { error "fault: no cell behind the clk port" }
set probe [lindex $loads 0]

# Put hold buffers between the port and its loads until clk comes at least 600 ps later. Every
# register of clk then passes a bound on the latest clock below 600 ps, and the top's clk registers
# move 600 ps away from axi_clk's.
set before [get_property $probe arrival_min_rise]
set net $port_net
set buffers 0
while {[get_property $probe arrival_min_rise] - $before < 600.0} {
  if {[incr buffers] > 40} { error "fault: 40 buffers did not delay clk by 600 ps" }
  make_instance clock_root_fault_$buffers HB4xp67_ASAP7_75t_R
  set output [make_net clock_root_fault_net_$buffers]
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $output $load
  }
  connect_pin $net [get_pins clock_root_fault_$buffers/A]
  connect_pin $output [get_pins clock_root_fault_$buffers/Y]
  set net $output
}
puts [format "fault: clk %.1f ps later at %s behind %d buffers" \
  [expr {[get_property $probe arrival_min_rise] - $before}] [get_full_name $probe] $buffers]
