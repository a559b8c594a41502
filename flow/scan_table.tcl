source flow/setup.tcl

# CHAINS names a chain order of the flow (chain, position, instance, clock),
# which gives each flop's clock. The order itself is traced in the final
# database, since the flow may stitch the chains again after placement.
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

file delete $::env(OUTPUT)
set handle [open $::env(CHAINS)]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines 0] ne "chain\tposition\tinstance\tclock"} {
  error "scan_table: unexpected header in $::env(CHAINS)"
}
set flop_clocks [dict create]
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] chain position instance clock
  dict set flop_clocks $instance $clock
}

# TRACING
# Port and hold buffers sit between the flops, so a net is followed through
# single-input cells until it meets a scan input or a port.
proc next_stop {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth > 12} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        incr inputs
      } elseif {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
      set stop [next_stop [$output getNet] [expr {$depth + 1}]]
      if {[llength $stop]} {
        return $stop
      }
    }
  }
  return {}
}

# TABLE
set format "%-5s %-9s %-12s %-12s %6s  %-50s %s"
set rows [list [format $format chain clock scan_in scan_out length "first flop" "last flop"]]
for {set chain 0} {[set bterm [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {incr chain} {
  set scan_in [$bterm getName]
  set flops {}
  set stop [next_stop [$bterm getNet] 0]
  while {[lindex $stop 0] eq "flop"} {
    set flop [lindex $stop 1]
    if {[llength $flops] > 5000} {
      error "scan_table: chain $chain does not end"
    }
    lappend flops [$flop getName]
    set stop [next_stop [[$flop findITerm QN] getNet] 0]
  }
  if {[lindex $stop 0] ne "port" || ![llength $flops]} {
    error "scan_table: chain $chain reaches no scan output"
  }
  set clocks [lsort -unique [lmap flop $flops {dict get $flop_clocks $flop}]]
  if {[llength $clocks] != 1} {
    error "scan_table: chain $chain shifts on [join $clocks {, }]"
  }
  set first [string map {\\ {}} [lindex $flops 0]]
  set last [string map {\\ {}} [lindex $flops end]]
  lappend rows [format $format $chain $clocks $scan_in [lindex $stop 1] [llength $flops] $first $last]
}
if {[llength $rows] == 1} {
  error "scan_table: no scan_in\[0\] port in the final database"
}

set handle [open $::env(OUTPUT) w]
puts $handle [join $rows \n]
close $handle
