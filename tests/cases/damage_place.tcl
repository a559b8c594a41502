source flow/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One bank pushed over the north core edge and onto its twin
set bank [$block findInst u_buf0.u_bank0.u_ram]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 20 * $dbu}] [expr {$y + 3 * $dbu}]
$bank setPlacementStatus FIRM

# One cell taken off both supplies
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    [$inst findITerm VSS] disconnect
    puts "damage_place: [$inst getName] has no supply"
    break
  }
}

write_db $::env(OUTPUT)
