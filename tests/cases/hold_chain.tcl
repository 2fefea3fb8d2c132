# Hold-repair fault for the hold cell count's test

# Find the first scan register whose data pin a logic cell drives, so that the chain lies on a
# timed path (at the top, the first register is a reset synchronizer's first stage, tied high)
set register {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set driven 0
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} { set driven 1 }
  }
  if {$driven} {
    set register $inst
    break
  }
}
if {$register eq ""} { error "fault: no scan register with a driven data pin" }

# Put a chain of delay cells in front of it, twice the level's limit and named as the repair names
# its own, so that the count must pass the limit whatever the layout holds: 2,000 in a tile, 8,000
# at the top
if {![info exists ::env(HOLD_LIMIT)] || ![string is integer -strict $::env(HOLD_LIMIT)]} {
  error "fault: HOLD_LIMIT is not set"
}
set count [expr {2 * $::env(HOLD_LIMIT)}]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set first 9000000
foreach index [list 0 [expr {$count - 1}]] {
  if {[$block findInst hold[expr {$first + $index}]] ne "NULL"} { error "fault: hold[expr {$first + $index}] is already in the layout" }
}
lassign [$register getLocation] x y
set net [$data getNet]
$data disconnect
for {set index 0} {$index < $count} {incr index} {
  set cell [odb::dbInst_create $block $master hold[expr {$first + $index}]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block hold_fault_net_$index]
  [$cell findITerm Y] connect $net
}
$data connect $net
puts "fault: $count delay cells hold$first to hold[expr {$first + $count - 1}] in front of [$register getName]/D"
