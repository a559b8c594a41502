read_db $::env(DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "damage_clock: [$net getName] has no driver"
}

# The dac_valid register, behind its port buffer and an inverter for QN
set register [driver_of [[$block findBTerm dac_valid] getNet]]
while {[$register findITerm CLK] eq "NULL"} {
  set register [driver_of [[$register findITerm A] getNet]]
}
puts "damage_clock: delaying the clock of [$register getName]"

# Eight buffers put in front of its clock pin, as a misbuilt tree would
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master damage_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block damage_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net

write_db $::env(OUTPUT)
