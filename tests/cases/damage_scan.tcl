read_db $::env(DB)
set block [ord::get_db_block]

# The scan input that a net reaches, through any buffers on the way
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Chain 7 with its 100th flop left out: the 101st takes SI from the 99th
set net [[$block findBTerm scan_in\[7\]] getNet]
for {set position 0} {$position < 99} {incr position} {
  set scan_input [next_scan_input $net]
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
set skipped [[next_scan_input $net] getInst]
set after [next_scan_input [[$skipped findITerm QN] getNet]]
puts "damage_scan: chain 7 skips [$skipped getName]"
$after disconnect
$after connect $net

write_db $::env(OUTPUT)
