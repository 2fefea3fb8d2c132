# Hold-repair fault for the hold cell count's test

# Find the first register with its data pin wired
set register {}
foreach inst [$block getInsts] {
  if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} { error "fault: no register with its data pin wired" }

# Put a chain of 2,000 delay cells in front of it, named as the repair names its own. That is twice
# the tile's limit, so the count must pass the limit whatever the layout holds.
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {[$block findInst hold9000000] ne "NULL"} { error "fault: hold9000000 is already in the layout" }
lassign [$register getLocation] x y
set net [$data getNet]
$data disconnect
for {set index 0} {$index < 2000} {incr index} {
  set cell [odb::dbInst_create $block $master hold[expr {9000000 + $index}]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block hold_fault_net_$index]
  [$cell findITerm Y] connect $net
}
$data connect $net
puts "fault: 2000 delay cells hold9000000 to hold9001999 in front of [$register getName]/D"
