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

# Follows a net forward through buffers to the scan input that it feeds.
proc scan_head_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan: no scan input behind [$net getName]"
}

# Follows a scan_out port back through buffers to the pin that the last
# flop of its chain drives.
proc scan_tail_pin {bterm} {
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $load
    }
    if {![string match BUF* $master]} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  error "scan: no scan flop drives [$bterm getName]"
}

# Orders part of a chain by clock arrival in bands of 10 ps, latest band
# first, so that a shift path between two leaves runs from a later clock to
# an earlier one, or to one within the band. The leaves of a band go up or
# down the chain's strip, alternately, and each leaf's flops along the same
# direction.
set arrival_band 10.0

proc leaf_order {groups} {
  global arrival_band
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 4}]]
  set bands [dict create]
  foreach group $groups {
    dict lappend bands [expr {int(($latest - [lindex $group 4]) / $arrival_band)}] $group
  }
  set order {}
  set direction -increasing
  foreach band [lsort -integer [dict keys $bands]] {
    foreach group [lsort -real $direction -index 2 [dict get $bands $band]] {
      set flops {}
      foreach inst [lindex $group 3] {
        lappend flops [list $inst {*}[flop_center $inst]]
      }
      foreach item [lsort -integer $direction -index 2 $flops] {
        lappend order [lindex $item 0]
      }
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# Stitches every chain again once the clock tree is built and propagated,
# so that a shift path joins two flops of one clock leaf wherever it can.
# Location alone put neighbours on different leaves, whose skew cost a hold
# buffer on most shift paths. The leaves of a domain are taken from west to
# east and cut into chains of equal length. The port buffers stay.
proc restitch_scan_chains {report} {
  global scan_chains lane_chains
  set block [ord::get_db_block]

  # Port ends
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [scan_head_net [[$block findBTerm scan_in\[$chain\]] getNet]]
    lappend tails [scan_tail_pin [$block findBTerm scan_out\[$chain\]]]
  }

  # Leaves by domain
  set leaves [dict create]
  set old_nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne "core_clk" && ![string match lane?_clk $root]} {
      error "scan: [$inst getName] on an unknown clock root '$root'"
    }
    dict lappend leaves [list $root [[[$inst findITerm CLK] getNet] getName]] $inst
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set old_nets [[$si getNet] getName] 1
    }
  }

  # Chain members
  set domains {}
  for {set lane 0} {$lane < $lane_chains} {incr lane} {
    lappend domains [list lane${lane}_clk $lane 1]
  }
  lappend domains [list core_clk $lane_chains [expr {$scan_chains - $lane_chains}]]
  set orders [dict create]
  set clocks [dict create]
  foreach domain $domains {
    lassign $domain root first count
    # Leaves from west to east, each with its flops
    set groups {}
    set total 0
    dict for {key insts} $leaves {
      lassign $key leaf_root net
      if {$leaf_root ne $root} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach inst $insts {
        lassign [flop_center $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      set size [llength $insts]
      set clock_pin [get_pins -of_objects [get_cells [[lindex $insts 0] getName]] -filter "name == CLK"]
      set arrival [get_property $clock_pin arrival_min_rise]
      lappend groups [list $net [expr {$x / $size}] [expr {$y / $size}] $insts $arrival]
      incr total $size
    }
    if {$total == 0} {
      error "scan: no scan flops on $root"
    }
    set groups [lsort -real -index 1 $groups]

    # Equal lengths: a leaf that straddles a cut is split between chains.
    set index 0
    for {set part 0} {$part < $count} {incr part} {
      set wanted [expr {($part + 1) * $total / $count - $part * $total / $count}]
      set chosen {}
      while {$wanted > 0} {
        lassign [lindex $groups $index] net x y insts arrival
        if {[llength $insts] <= $wanted} {
          lappend chosen [lindex $groups $index]
          incr wanted -[llength $insts]
          incr index
        } else {
          lappend chosen [list $net $x $y [lrange $insts 0 [expr {$wanted - 1}]] $arrival]
          lset groups $index 3 [lrange $insts $wanted end]
          set wanted 0
        }
      }
      dict set orders [expr {$first + $part}] [leaf_order $chosen]
      dict set clocks [expr {$first + $part}] $root
    }
  }

  # Stitching
  set handle [open $report w]
  puts $handle "chain\tposition\tinstance\tclock"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [dict get $orders $chain]

    # A chain must not end on a synchronizer's first stage.
    set index [llength $order]
    while {[incr index -1] >= 0 && [is_first_stage [lindex $order $index]]} {}
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [lindex $heads $chain]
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
      puts $handle "$chain\t$position\t[$inst getName]\t[dict get $clocks $chain]"
      incr position
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    puts "scan: chain $chain has $position flops again"
  }
  close $handle

  # Old links left without loads lose their nets and buffers.
  set removed 0
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loaded [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      remove_unloaded $net
      incr removed
    }
  }
  puts "scan: $removed unloaded links removed"
}

# ENABLE TREE
# repair_design strings the scan_en fanout into a chain of buffers, each
# loading the next, which took over 6 ns to the far SE pins. The tree is
# built here instead, by halving each group of sinks along its longer side
# until it fits one buffer, level by level, and its nets are kept from
# repair. The port buffer stays at the root. A net must not share its name
# with an instance, or a SPEF reader takes its nodes for pins.
set enable_levels {
  {16 BUFx4f_ASAP7_75t_L}
  {12 BUFx8_ASAP7_75t_L}
  {12 BUFx12f_ASAP7_75t_L}
  {12 BUFx16f_ASAP7_75t_L}
}

proc pin_location {item} {
  if {[string match *dbITerm* $item]} {
    return [flop_center [$item getInst]]
  }
  return [flop_center $item]
}

# Splits a list of {object x y} along the longer side of its box, in
# proportion to the groups that each part will hold, until each group holds
# at most size items.
proc split_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

proc build_enable_tree {} {
  global enable_levels
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm scan_en] getNet]

  # Port buffer
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "scan: scan_en has no port buffer"
  }
  set root [[$port_buffer findITerm Y] getNet]

  # Sinks, and the buffers that repair put in between
  set sinks {}
  set old_buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend old_buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }

  # Levels
  set items {}
  foreach sink $sinks {
    lappend items [list $sink {*}[pin_location $sink]]
  }
  set level 0
  set count 0
  while {[llength $items] > 1} {
    if {$level >= [llength $enable_levels]} {
      error "scan: the scan_en tree needs more than [llength $enable_levels] levels"
    }
    lassign [lindex $enable_levels $level] size cell
    set master [$db findMaster $cell]
    set parents {}
    foreach group [split_groups $items $size] {
      set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$count]
      set net [odb::dbNet_create $block scan_en_${level}_$count]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $group {
        lassign $item pin item_x item_y
        if {[string match *dbInst* $pin]} {
          set pin [$pin findITerm A]
        }
        $pin connect $net
        incr x $item_x
        incr y $item_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $net setDoNotTouch 1
      lappend parents [list $buffer $x $y]
      incr count
    }
    set items $parents
    incr level
  }
  [[lindex $items 0 0] findITerm A] connect $root
  puts "scan: scan_en drives [llength $sinks] pins through $count buffers on $level levels, [llength $old_buffers] repair buffers removed"
}
