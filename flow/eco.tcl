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

# Cells that keep their master are held in place after the repair.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental

# The whole block is routed again after the repair, which moved a few
# repaired slews 2 ps over the 320 ps limit at SS. The repair keeps 10%
# below the limits for that reason.
repair_design -slew_margin 10 -cap_margin 10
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

# Every wire is routed again from the updated guides. Routing only the nets
# that changed, and then also the nets of every cell that touches a new one,
# stopped each time on a pin with no access point (DRT-1231) on a net that
# had kept its wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_2_eco.congestion.rpt
global_connect

detailed_route -output_drc $reports/5_2_eco.drc.rpt -verbose 1

write_db $build_dir/5_2_eco.odb
