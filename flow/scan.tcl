# SCAN SETTINGS
# Chains 0 to 3 carry lane 0 to 3, chains 4 to 15 the core domain.
set scan_chains 16
set lane_chains 4

# Replaces every plain flop by the scan flop of the same drive, keeping its
# name, place and nets. SE goes to scan_en, and SI stays open until the
# chains are stitched. The reset_sync flops have an asynchronous set and no
# scan twin, so they stay as they are.
proc swap_scan_flops {} {
  global flop_cells scan_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  set swaps [dict create]
  foreach plain $flop_cells scan $scan_cells {
    dict set swaps $plain [$db findMaster $scan]
  }

  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $swaps $plain]} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [dict get $swaps $plain] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan: swapped $count flops"
}

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A synchronizer's first stage takes its D, through at most a reset gate or
# two, from a flop of another clock.
proc is_first_stage {inst} {
  set own [clock_root [$inst findITerm CLK]]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set clock ""
      foreach pin {CLK clk rclk} {
        if {[$driver findITerm $pin] ne "NULL"} {
          set clock [$driver findITerm $pin]
          break
        }
      }
      if {$clock ne ""} {
        if {[clock_root $clock] ne $own} {
          return 1
        }
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Removes the buffers and ties that drove a net which lost its last load.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders a set of flops as a snake: up the west half of their span in x,
# then down the east half, so that the chain starts and ends at the south
# edge next to its ports.
proc snake_order {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[flop_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  return [lmap item [concat $west $east] {lindex $item 0}]
}

# Links the flops of each chain by location after global placement, from
# scan_in[k] through SI and QN to scan_out[k]. SDFH has only QN, so the data
# inverts at every flop. Writes the chain order for the shift test.
proc stitch_scan_chains {report} {
  global scan_chains lane_chains
  set block [ord::get_db_block]

  # Domains
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
  }

  # Chain members
  set members [dict create]
  for {set lane 0} {$lane < $lane_chains} {incr lane} {
    if {![dict exists $domains lane${lane}_clk]} {
      error "scan: lane $lane has no scan flops"
    }
    dict set members $lane [dict get $domains lane${lane}_clk]
  }
  dict for {root insts} $domains {
    if {$root ne "core_clk" && ![string match lane?_clk $root]} {
      error "scan: flops on an unknown clock root $root"
    }
  }
  set core_flops {}
  foreach inst [dict get $domains core_clk] {
    lappend core_flops [list $inst {*}[flop_center $inst]]
  }
  set core_flops [lsort -integer -index 1 $core_flops]
  set core_count [expr {$scan_chains - $lane_chains}]
  set total [llength $core_flops]
  for {set slice 0} {$slice < $core_count} {incr slice} {
    set first [expr {$slice * $total / $core_count}]
    set last [expr {($slice + 1) * $total / $core_count - 1}]
    set insts [lmap item [lrange $core_flops $first $last] {lindex $item 0}]
    dict set members [expr {$lane_chains + $slice}] $insts
  }

  # Stitching
  set handle [open $report w]
  puts $handle "chain\tposition\tinstance\tclock"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [snake_order [dict get $members $chain]]

    # A chain must not end on a synchronizer's first stage.
    set index [llength $order]
    while {[incr index -1] >= 0 && [is_first_stage [lindex $order $index]]} {}
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set input [$block findBTerm scan_in\[$chain\]]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$chain]
      $input connect $previous
    }
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_${chain}_$position]
        [$inst findITerm QN] connect $previous
      }
      set root [clock_root [$inst findITerm CLK]]
      puts $handle "$chain\t$position\t[$inst getName]\t$root"
      incr position
    }

    # The RTL ties scan_out low. The last QN now drives it instead.
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $old
    puts "scan: chain $chain has $position flops"
  }
  close $handle
}
