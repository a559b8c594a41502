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
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Scan inputs of the 100th, 101st and 102nd flops of chain 7
set net [[$block findBTerm scan_in\[7\]] getNet]
set inputs {}
for {set position 0} {$position < 102} {incr position} {
  set scan_input [next_scan_input $net]
  if {$scan_input eq ""} {
    error "damage_scan_order: chain 7 ends before position $position"
  }
  if {$position >= 99} {
    lappend inputs $scan_input
  }
  set net [[[$scan_input getInst] findITerm QN] getNet]
}
lassign $inputs first second third
lassign [lmap iterm $inputs {$iterm getNet}] first_net second_net third_net

# The 100th and 101st flops change places. Each of the three scan inputs
# takes the net that fed another, so the chain keeps its length and
# polarity and only its order changes.
puts "damage_scan_order: chain 7 now has [[$second getInst] getName] ahead of [[$first getInst] getName]"
foreach iterm $inputs {
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
}
$second connect $first_net
$first connect $third_net
$third connect $second_net

write_db $::env(OUTPUT)
