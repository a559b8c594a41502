# Lists what shows that a clock has no tree yet: a clock port that drives a
# register or a clock gate itself, or a clock net that drives more than
# max_fanout pins. The walk goes from each port through buffers, inverters
# and clock gates. An empty list means every clock has a built tree.
proc clock_tree_faults {ports {max_fanout 32}} {
  set block [ord::get_db_block]
  set faults {}
  foreach port $ports {
    set terminal [$block findBTerm $port]
    if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
      lappend faults "$port: no such clock port"
      continue
    }
    set root [$terminal getNet]
    set nets [list $root]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        set sinks 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          incr sinks
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set passes [regexp {^(BUF|INV|CKINV|ICG)} $master]
          if {$net eq $root && ![regexp {^(BUF|INV|CKINV)} $master]} {
            lappend faults "$port: the port drives [$inst getName] ($master) without a buffer"
            break
          }
          if {$passes} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        if {$sinks > $max_fanout} {
          lappend faults "$port: net [$net getName] drives $sinks pins"
        }
      }
      set nets $next
    }
  }
  return $faults
}
