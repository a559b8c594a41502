read_db $::env(DB)
set block [ord::get_db_block]

# Bit 2 of lane 1's read pointer moved to the east edge of the core. The
# database keeps the backslashes that escape the brackets in the name.
set source ""
foreach inst [$block getInsts] {
  if {[regexp {^u_lane1\.rd_gray\\?\[2\\?\]} [$inst getName]]} {
    set source $inst
  }
}
if {$source eq ""} {
  error "damage_gray: no flop for bit 2 of lane 1's read pointer"
}
set core [$block getCoreArea]
set y [lindex [$source getLocation] 1]
$source setPlacementStatus PLACED
$source setLocation [expr {[$core xMax] - [[$source getMaster] getWidth]}] $y

write_db $::env(OUTPUT)
