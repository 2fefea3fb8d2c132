# Router hooks

# Build the clock trees with their skew and the slew at register clock pins bounded, in ps
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
}

# Repair setup by sizing and buffering, keeping the synthesized logic for the equivalence check
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_remap
}

# Route in detail between two layers, stopping with violations left after a number of seconds
proc route_detail {bottom top report seconds} {
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -droute_time_limit $seconds
}

# Even out the routed clock trees on extracted wires, rerouting the clock nets that change
proc trim_clock_tree {max_slew max_skew rules} {
  repair_clock_tree -max_slew $max_slew -max_skew $max_skew -no_timing -extract_args [list -ext_model_file $rules]
}

# Repair hold with the delay cells at the ends that miss the margin alone, padding no end that meets it
proc repair_hold_missed {margin} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $::delay_cells
}
