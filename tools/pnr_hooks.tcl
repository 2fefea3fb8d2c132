# Router hooks

# Build the clock trees with their skew and the slew at register clock pins bounded, in ps
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
}

# Repair setup by sizing and buffering, keeping the synthesized logic for the equivalence check
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_remap
}
