source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads
set reports $build_dir/reports

# DESIGN
read_db $build_dir/5_route.odb
read_libraries $repair_corners
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use
set block [ord::get_db_block]

# PARASITICS
# Both corners take the one extraction that the kit's rules give.
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
write_summary 5_2_eco $reports/5_2_eco.before.txt

set misses 0
foreach corner $repair_corners {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      incr misses
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco.electrical_before.txt
if {[file size $reports/5_2_eco.electrical_before.txt] > 0} {
  incr misses
}
if {$misses == 0} {
  puts "eco: nothing to repair"
  write_summary 5_2_eco $reports/5_2_eco.summary.txt
  write_db $build_dir/5_2_eco.odb
  exit
}

# Each net is known by its pins and their places, so that a net which the
# repair changes can be found afterwards.
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set shapes [dict create]
foreach net [$block getNets] {
  dict set shapes [$net getName] [net_shape $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move, so the other cells are locked while
# the placement is made legal.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net whose pins changed or moved loses its wires and is routed again. So
# does every net of a cell next to a new or resized one: the router found no
# access to such a pin on a net that kept its wires, and stopped (DRT-1231).
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$dbu / 2}]
set bin [expr {$dbu / 2}]
set near [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      dict set near $x,$y 1
    }
  }
}

set dirty [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set touched 0
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$touched} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      if {[dict exists $near $x,$y]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
    dict set dirty $name $net
  }
}

set rerouted 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_2_eco.congestion.rpt
global_connect

detailed_route -output_drc $reports/5_2_eco.drc.rpt -verbose 1

write_db $build_dir/5_2_eco.odb
