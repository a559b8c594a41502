source flow/setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Bank 1 of channel 0 turned to face away from its channel
set bank [$block findInst u_buf0.u_bank1.u_ram]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation {*}$location
$bank setPlacementStatus FIRM

# lane0_clk moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm lane0_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set bottom [$box yMin]
set top [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top

# Chain 5 cut: its first flop takes SI from scan_in[6]
set first ""
foreach iterm [[[$block findBTerm scan_in\[5\]] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first $iterm
  }
}
if {$first eq ""} {
  foreach iterm [[[$block findBTerm scan_in\[5\]] getNet] getITerms] {
    set buffer [$iterm getInst]
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set first $load
      }
    }
  }
}
$first disconnect
$first connect [[$block findBTerm scan_in\[6\]] getNet]

write_db $build_dir/3_place_damaged.odb
