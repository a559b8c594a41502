read_db $::env(DB)
set block [ord::get_db_block]

# Bit 2 of lane 1's read pointer. The database keeps the backslashes that
# escape the brackets in the name.
set source ""
foreach inst [$block getInsts] {
  if {[regexp {^u_lane1\.rd_gray\\?\[2\\?\]} [$inst getName]]} {
    set source $inst
  }
}
if {$source eq ""} {
  error "damage_gray: no flop for bit 2 of lane 1's read pointer"
}
set output [$source findITerm QN]
set net [$output getNet]
puts "damage_gray: delaying [$source getName] on [$net getName]"

# Twelve delay cells between the flop and its net. Moving the flop alone
# would change nothing, because the extracted parasitics of the routed
# database stay as they were.
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
lassign [$source getLocation] x y
$net setDoNotTouch 0
$output disconnect
set driven [odb::dbNet_create $block damage_gray_net_0]
$output connect $driven
for {set index 0} {$index < 12} {incr index} {
  set cell [odb::dbInst_create $block $master damage_gray_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $driven
  if {$index < 11} {
    set driven [odb::dbNet_create $block damage_gray_net_[expr {$index + 1}]]
  } else {
    set driven $net
  }
  [$cell findITerm Y] connect $driven
}

write_db $::env(OUTPUT)
