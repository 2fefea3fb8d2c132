# Wire estimates against extraction

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/kva_tile/kva_tile_CORNER.lib]
set ::env(CORNER) slow
source flow/common/setup.tcl
read_db $build/$::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/fantail_kva.sdc

# Return a pin's clock latency, midway between its early and late arrival
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Collect the top's register clock pins of clk, and the tiles' clock pins
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  lappend registers $pin
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == kva_tile" *] -filter "name == clk"]

# Report the latencies and the worst slack under one set of parasitics
proc measure {label} {
  global registers tile_pins
  set times [lmap pin $registers { latency $pin }]
  set tiles [lmap pin $tile_pins { latency $pin }]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "calibration: %-34s registers %.1f / %.1f / %.1f ps, tile pins %.1f / %.1f ps, setup %.1f ps, hold %.1f ps" \
    $label [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] $setup $hold]
}
puts "calibration: [llength $registers] register clock pins of clk, [llength $tile_pins] tile clock pins; min / mean / max"

# Estimate from the extraction rules, as the flow does
estimate_parasitics -placement
measure "placement, extraction rules"
if {![catch {estimate_parasitics -global_routing}]} {
  measure "global routes, extraction rules"
}

# Estimate from the platform's wire values alone
set_estimate_model openroad
set_wire_rc -clock -layer M5
estimate_parasitics -placement
measure "placement, platform wire values"
if {![catch {estimate_parasitics -global_routing}]} {
  measure "global routes, platform wire values"
}

# Read the extracted parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  measure "extracted"
}
