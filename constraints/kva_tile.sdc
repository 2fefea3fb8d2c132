# Tile constraints

# Take the mode from sign-off, functional by default
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {![info exists ::scan_free]} { set ::scan_free 0 }
if {![info exists ::port_drivers]} { set ::port_drivers 1 }

# Clock
set period [expr {$mode eq "shift" ? 10000.0 : 937.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Hold scan_en low in func and high in shift, so each mode times only its own paths through the scan muxes and clock gates.
# Synthesis leaves it free, so that it is never taken for a constant in logic.
if {!$::scan_free} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# Write timing views without drivers, since a model would count the clock's driver into every arc.
if {$::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine and chain ports
# Inputs may change 15 ps before this tile's edge, the step allowed between neighbouring tiles'
# clock pins. Release 1.2 allowed 30 ps where the top's tree kept 11.2 ps (run R20).
set data_inputs [get_ports {rst_n spine_* chain_in_*}]
set data_outputs [get_ports chain_out_*]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $data_inputs
set_input_delay {*}$outside -min -15 $data_inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
