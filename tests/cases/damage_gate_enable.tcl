read_db $::env(DB)
set block [ord::get_db_block]

# The clock gate of channel 1's bank 1 with its SE tied low, as an open
# scan_en input of the buffer leaves it after synthesis
set gate [$block findInst u_buf1.u_bank1.u_gate.u_icg]
if {$gate eq "NULL"} {
  error "damage_gate_enable: no clock gate u_buf1.u_bank1.u_gate.u_icg"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] damage_gate_enable_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block damage_gate_enable_low]
[$tie findITerm L] connect $net

set enable [$gate findITerm SE]
set scan_net [$enable getNet]
puts "damage_gate_enable: [$gate getName] SE taken off [$scan_net getName]"
$scan_net setDoNotTouch 0
$enable disconnect
$enable connect $net

write_db $::env(OUTPUT)
