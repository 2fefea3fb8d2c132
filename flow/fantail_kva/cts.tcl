# Top clock tree

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/kva_tile/kva_tile.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/kva_tile/kva_tile_CORNER.lib]
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source tools/pnr_hooks.tcl
read_db $build/placed.odb
read_sdc constraints/fantail_kva.sdc

# Build the trees of LVT buffers. Those of RVT buffers reached the latest register at 698 ps at SS
# (run R23). Without BUFx16f and BUFx24 the routed top read 28 ps less setup (run R24).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
set block [ord::get_db_block]

# Take the SRAMs' clock pins off clk. Left on, the tree builder puts them on the macro tree with the
# tiles, which clocks them far from the registers that they talk to.
set sram_pins {}
foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
  set iterm [[$block findInst [get_full_name $sram]] findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}
progress "cts: [llength $sram_pins] SRAM clock pins taken off the clock"

# Drive the tiles' clock pins from a buffer of their own amid them, and build their tree under it
# first, so that neighbouring tiles are clocked alike. A tree that took the tiles' pins among the
# register sinks put neighbours up to 38 ps apart (run R14).
set tile_net [odb::dbNet_create $block tile_clk]
set tile_pins {}
foreach tile [get_cells -filter "ref_name == kva_tile" *] {
  set iterm [[$block findInst [get_full_name $tile]] findITerm clk]
  lappend tile_pins $iterm
  $iterm disconnect
  $iterm connect $tile_net
}
set sum_x 0
set sum_y 0
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] tile_clk_root]
[$root findITerm A] connect [$block findNet clk]
[$root findITerm Y] connect $tile_net
[$root findITerm VDD] connect [$block findNet VDD]
[$root findITerm VSS] connect [$block findNet VSS]
$root setLocation [expr {$sum_x / [llength $tile_pins]}] [expr {$sum_y / [llength $tile_pins]}]
$root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -clk_nets tile_clk -max_skew 10 -max_slew 45
progress "cts: tile tree built"

# Build the trees of both clocks. The builder counts the tiles' tree and their insertion delay,
# which their timing models give, behind the tiles' root, and balances their registers against
# the top's. The slew target sits below the 60 ps that sign-off allows at the typical corner,
# since with 60 here 147 of the key-scale bank's clock pins reached 66 ps after routing (run R10).
build_clock_tree 30 45
progress "cts: trees built"

# Return 1 if a net reaches the clk port through buffers and pairs of inverters alone, past no
# gate. The tree builder may drive its upper levels with inverters.
proc on_free_tree {net} {
  set inverted 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return [expr {!$inverted}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return 0 }
  }
  return 0
}

# Collect the leaf nets of the free clk tree with the places of their registers
set leaves {}
set judged [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [set net [$clock getNet]] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $judged $name]} { dict set judged $name [on_free_tree $net] }
  if {[dict get $judged $name]} {
    lassign [$clock getAvgXY] found x y
    lappend leaves [list $x $y $net]
  }
}
progress "cts: [llength $leaves] registers on the free clk tree"

# Clock each SRAM from a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest register's leaf buffer, so that it sits at the level of the registers around it. Hung
# on the leaf net itself, its 25 fF clock pin slowed that leaf's edge to 120 ps at the slow corner
# (run R14).
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set feed ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} { set feed [[[$leaf_iterm getInst] findITerm A] getNet] }
  }
  set sram [[$iterm getInst] getName]
  set sram_net [odb::dbNet_create $block ${sram}_clk]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${sram}_clkbuf]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr {int($x) - 6000}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $iterm connect $sram_net
  progress "cts: $sram clocked from [$feed getName] through [$buffer getName]"
}
detailed_placement

# Balance the top's registers against the tiles'. The builder hangs the tiles' root on a level of
# the register tree, and the tiles' registers came 39 to 46 ps after the top's on average on the
# routed layout (run R18), which moves the port budgets' reference on the flat layout. A chain of
# buffers beside the input of each register branch, chosen on the estimated wires, clocks the
# top's registers and SRAMs later by about that much and leaves the tiles' tree as it is. A
# single buffer ahead of the whole register tree added 68 ps and slowed its edge to 78 ps, since
# it drives the long net to the branches. The chains aim to leave the tiles 15 ps early on the
# estimated wires, since routing and the ECO's padding of the tiles' branches moved the tiles
# 7.4 and 7.6 ps later against the top's registers in run R18; the ECO sizes them again on
# extraction.
source flow/common/clock_balance.tcl
set ::clock_tree_built 1
read_sdc constraints/fantail_kva.sdc
estimate_parasitics -placement
balance_register_tree $register_delay_chains -15.0

# Clock axi_clk's registers at the mean latency of clk's. Its tree is far smaller, and reached its
# registers 241 ps before clk's on average at SS, which hold repair padded on the paths between the
# two clocks (run R23).
balance_clock_root axi_clk clk BUFx4f_ASAP7_75t_L 16
detailed_placement

# Order the scan chains by leaf of the tree
lassign [order_scan_runs_by_leaf] before after
progress "cts: scan links between leaves of the tree from $before to $after"

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/fantail_kva.sdc
estimate_parasitics -placement

# Report the arrival at each tile's clock pin and the largest step between neighbours in a row
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == kva_tile" *] { get_full_name $tile }]]
set arrivals {}
foreach tile $tiles {
  lappend arrivals [get_property [get_pins $tile/clk] arrival_max_rise]
}
set worst 0.0
for {set index 0} {$index < [llength $tiles]} {incr index} {
  if {$index % 8 == 7} continue
  set step [expr {abs([lindex $arrivals $index] - [lindex $arrivals [expr {$index + 1}]])}]
  set worst [expr {max($worst, $step)}]
}
progress [format "cts: tile clock pins at %.1f to %.1f ps, %.1f ps at most between neighbours" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]

# Repair setup at the slow corner, with a margin for the global routes
repair_setup 15
progress "cts: setup repaired"

# Repair hold at both corners with the scan enable free, so that the shift mode's chains are covered
# too. Estimate again once the case is gone, or repair keeps the timing of the held enable.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_hold 10
read_sdc constraints/fantail_kva.sdc
progress "cts: hold repaired"

# Legalize
detailed_placement
estimate_parasitics -placement

# Check the constraints. The upper bits of s_axi_wdata drive nothing, and the timer lists such
# inputs as unconstrained once the port budgets take a register's clock pin for reference.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $build/cts_check_setup.rpt
set untimed {}
foreach line [split [read [open $build/cts_check_setup.rpt]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} continue
  lappend untimed $name
}
if {[llength $untimed]} { error "constraints leave [join $untimed {, }] untimed" }
progress "check: every endpoint constrained"
check_legal $build/cts_check_placement.rpt
report_size
report_clock_latency -include_internal_latency -digits 1
report_stage_timing cts

# Save the tree
write_db $build/cts.odb
progress "cts: wrote $build/cts.odb"
