source flow/setup.tcl

set placed_file $build_dir/3_place.odb
set floorplan_file $build_dir/2_floorplan.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_file $::env(PLACED_DB)
}
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_file $::env(FLOORPLAN_DB)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# FROZEN OUTLINE
# The die and margin are those that the setup gives the floorplan.
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

if {$signal_layers ne {M2 M7}} {
  fail "signals route on [join $signal_layers -], not M2-M7"
} else {
  pass "signal layers M2-M7"
}

# START UTILIZATION
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_file
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set start_utilization [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
set start_die [$start_block getDieArea]
if {[near [microns [$start_die dx]] $die_width 0.001] && [near [microns [$start_die dy]] $die_height 0.001]
    && [near [microns [$core xMin]] $margin 0.001] && [near [microns [$core yMin]] $margin 0.001]
    && [near [microns [$core dx]] [expr {$die_width - 2 * $margin}] 0.001]
    && [near [microns [$core dy]] [expr {$die_height - 2 * $margin}] 0.001]} {
  pass [format "die %.3f x %.3f um, core %.2f um inside it" $die_width $die_height $margin]
} else {
  fail [format "die %.3f x %.3f um with the core at (%.3f, %.3f) %.3f x %.3f um, not the frozen %.3f x %.3f um with a %.2f um margin" \
    [microns [$start_die dx]] [microns [$start_die dy]] [microns [$core xMin]] [microns [$core yMin]] [microns [$core dx]] [microns [$core dy]] $die_width $die_height $margin]
}
if {[near $start_utilization 54 1.0]} {
  pass [format "start utilization %.1f%%" $start_utilization]
} else {
  fail [format "start utilization %.1f%%, not 54%% within 1" $start_utilization]
}

# PLACED DESIGN
read_db $placed_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
if {[$block getMinRoutingLayer] == $lowest && [$block getMaxRoutingLayer] == $highest} {
  pass "the placed design routes signals on [join $signal_layers -]"
} else {
  fail "the placed design routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not [join $signal_layers -]"
}

# OUTLINE
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
if {[near $core_aspect 1.5 0.02] && [near $die_aspect 1.5 0.02]} {
  pass [format "aspect %.3f (core), %.3f (die), long side west to east" $core_aspect $die_aspect]
} else {
  fail [format "aspect %.3f (core), %.3f (die), not 1.5 with the long side west to east" $core_aspect $die_aspect]
}

# MACROS
# Each channel's banks face each other, bank 0 mirrored with its pins east
# and bank 1 with its pins west. The 64x64 macros face east. Each macro
# stands flush with the north or south core edge, or on another macro.
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      return mixed
    }
  }
  if {$west && !$east} {
    return west
  }
  if {$east && !$west} {
    return east
  }
  return mixed
}

set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rams 0
set files 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {$master eq "fakeram_256x64"} {
    incr rams
    if {![regexp {u_buf(\d)\.u_bank(\d)} $name -> channel bank]} {
      fail "$name is not a channel buffer bank"
      continue
    }
    set wanted [expr {$bank == 0 ? "east" : "west"}]
    if {$side ne $wanted} {
      fail "$name has its pins $side, not $wanted"
    }
    set flush [expr {$channel < 2 ? [near [microns [$box yMax]] $core_top 0.05] : [near [microns [$box yMin]] $core_bottom 0.05]}]
    if {!$flush} {
      fail "$name does not stand on the [expr {$channel < 2 ? "north" : "south"}] core edge"
    }
  } elseif {$master eq "fakeregfile_64x64"} {
    incr files
    if {$side ne "east"} {
      fail "$name has its pins $side, not east"
    }
  } else {
    fail "unexpected macro $name ($master)"
  }
}
if {$rams != 8 || $files != 4} {
  fail "found $rams fakeram_256x64 and $files fakeregfile_64x64, not 8 and 4"
}

foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# Pairs face each other across a logic channel of 10 um or more.
for {set channel 0} {$channel < 4} {incr channel} {
  set left [$block findInst u_buf$channel.u_bank0.u_ram]
  set right [$block findInst u_buf$channel.u_bank1.u_ram]
  if {$left eq "NULL" || $right eq "NULL"} {
    fail "channel $channel has no bank pair"
    continue
  }
  set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {$gap < 10} {
    fail [format "channel %d banks are %.2f um apart, not a logic channel" $channel $gap]
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros face their channels and edges, with no overlap"
}

# KEEP-OUTS
# No cell stands within the halo of a macro's pin face.
set halo 1.0
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set reach [expr {round($halo * $dbu)}]
  if {$side eq "east"} {
    set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set zone [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $zone x0 y0 x1 y1
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$cell getName] stands in the keep-out of [$inst getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell in a macro keep-out of $halo um"
} elseif {$intruders > 5} {
  fail "$intruders cells in macro keep-outs in all"
}

# PINS
proc edge_of {bterm} {
  global core_left core_right block dbu die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set centers [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match lane* $name] || [string match rb_* $name]} {
    set wanted west
  } elseif {[string match dac_* $name] || $name in {core_clk core_rst_n}} {
    set wanted east
  } elseif {[string match scan_* $name]} {
    set wanted south
  } else {
    fail "port $name has no planned side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    fail "port $name is on the $edge edge, not $wanted"
    incr misplaced
  }
  if {[regexp {^lane(\d)_} $name -> lane]} {
    set box [[lindex $pins 0] getBBox]
    dict lappend centers $lane [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set previous ""
foreach lane {0 1 2 3} {
  if {![dict exists $centers $lane]} {
    fail "lane $lane has no pins"
    continue
  }
  set ys [dict get $centers $lane]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous ne "" && $high >= $previous} {
    fail "lane $lane pins are not south of lane [expr {$lane - 1}]"
  }
  set previous $low
}
if {$misplaced == 0} {
  pass "ports on their planned sides, lanes 0 to 3 from north to south"
}

# SUPPLY SOURCES
# Each source point that signoff takes for a bump lies on an M9 strap of its
# own net.
set config_file signoff/$design.toml
set toml [read [open $config_file]]
set strays 0
set points 0
foreach supply {VDD VSS} {
  if {![regexp "sources\\.$supply = \\\[(\[^\n\]*)\\\]\n" $toml -> listed]} {
    fail "$config_file gives no sources for $supply"
    continue
  }
  set boxes {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach {layer x y} [regsub -all {[\[\],\"]} $listed " "] {
    incr points
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$layer eq "M9" && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set found 1
      }
    }
    if {!$found} {
      fail "source $supply ($x, $y) is on no M9 strap of $supply"
      incr strays
    }
  }
}
if {$strays == 0 && $points > 0} {
  pass "$points supply sources on M9 straps of their nets"
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers and clock gates.
proc root_of {iterm {limit 40}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < $limit && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The sinks of a net, seen through buffers and inverters.
proc sinks_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend found [list [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  return $found
}

proc clock_pin {inst} {
  foreach name {CLK clk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# A synchronizer's first stage takes D, through at most two gates, from a
# flop on another clock.
proc first_stage {inst} {
  set own [root_of [$inst findITerm CLK]]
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
      set source [$driver getInst]
      set clock [clock_pin $source]
      if {$clock ne ""} {
        if {[root_of $clock] ne $own} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set chained [dict create]
set chain_ok 1
for {set chain 0} {$chain < 16} {incr chain} {
  set wanted [expr {$chain < 4 ? "lane${chain}_clk" : "core_clk"}]
  set input [$block findBTerm scan_in\[$chain\]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or drives nothing"
    set chain_ok 0
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set sinks [sinks_of $net]
    set scan_sinks {}
    set port_sinks {}
    foreach sink $sinks {
      lassign $sink pin inst
      if {$pin eq "SI"} {
        lappend scan_sinks $inst
      } elseif {$pin eq "port" && [string match scan_out* $inst]} {
        lappend port_sinks $inst
      }
    }
    if {[llength $scan_sinks] + [llength $port_sinks] != 1} {
      fail "chain $chain branches or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      set chain_ok 0
      break
    }
    if {[llength $port_sinks]} {
      if {[lindex $port_sinks 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [lindex $port_sinks 0]"
        set chain_ok 0
      }
      set ended 1
      break
    }
    set flop [lindex $scan_sinks 0]
    set name [$flop getName]
    if {[dict exists $chained $name]} {
      fail "chain $chain loops back to $name"
      set chain_ok 0
      break
    }
    dict set chained $name $chain
    set root [root_of [$flop findITerm CLK]]
    if {$root ne $wanted} {
      fail "chain $chain holds $name on $root, not $wanted"
      set chain_ok 0
    }
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended && $last eq ""} {
    fail "chain $chain is empty"
    set chain_ok 0
  } elseif {$ended && [first_stage $last]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
    set chain_ok 0
  }
}

set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {[string match SDFH* $cell] && ![dict exists $chained $name]} {
    incr loose
    if {$loose <= 5} {
      fail "scan flop $name is in no chain"
    }
  }
  if {[string match DFFH* $cell]} {
    fail "plain flop $name was not swapped for a scan flop"
  }
  if {[string match DFFASR* $cell]} {
    set reset ""
    foreach pin {SETN RESETN} {
      set root [root_of [$inst findITerm $pin]]
      if {[string match *_rst_n $root]} {
        set reset $root
      }
    }
    if {$reset eq ""} {
      fail "flop $name has an asynchronous set or reset that no reset port drives"
    }
  }
}
if {$loose > 5} {
  fail "$loose scan flops are in no chain"
}
if {$chain_ok && $loose == 0} {
  pass "16 chains hold all [dict size $chained] scan flops, one clock each, none ending on a first stage"
}

# CLOCK GATE TEST ENABLES
# Every clock gate opens in shift, so its SE pin must reach scan_en.
set gates 0
set stray {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {[root_of [$inst findITerm SE] 1000] ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  fail "[llength $stray] of $gates clock gates take SE from elsewhere than scan_en, first [lindex $stray 0]"
} else {
  pass "all $gates clock gates take SE from scan_en"
}

# VERDICT
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all passed"
exit 0
