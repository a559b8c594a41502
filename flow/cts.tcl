source flow/setup.tcl
source flow/scan.tcl
source flow/timing.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/3_place.odb
read_libraries $repair_corners
read_constraints func
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that face them and costs hold buffers on every
# macro input. Each macro clock pin hangs on a clock gate of its own, so the
# pin and the gate's clock input leave the tree here, and the gate joins the
# register tree once it is built.
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet] $gate]
    $iterm disconnect
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins and their gates taken off the tree"

# TREE
# SLVT buffers and leaf clusters of 20 sinks keep the register tree to five
# or six levels. In LVT, with the builder's own clusters of ten, core_clk
# reached its first flop at 376 ps at SS (runs/cts_insertion.rst). The
# builder stops on the dummy loads it picks here (CTS-0118, an RVT
# inverter), so the tree is balanced without them.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# MACRO CLOCK BUFFERS
# Each macro's clock gate takes its clock from the net above the nearest
# leaf of the core_clk register tree, so that the macro is clocked with the
# registers that face it. A leaf is a buffer that clocks flops and reaches
# the port through buffers alone. The macro clock pin loads 25 fF, as much
# as a whole leaf, so the gate drives it through a buffer next to the pin.
proc leaf_driver {net} {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

proc reaches_port {net port} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq "" || ![reaches_port $net core_clk]} {
    continue
  }
  set box [$driver getBBox]
  lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "cts: [llength $leaves] leaves on the core_clk register tree"
if {[llength $leaves] == 0} {
  error "cts: core_clk has no leaf nets"
}

set dbu [$block getDbUnitsPerMicron]
set macro_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm gated_net gate
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  $gated_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_clock_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation $x $y
  puts [format "cts: %s/%s on %s behind %s, from the net of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$gate getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# CLOCK PORTS
# The SDC drives every port with BUFx2, which took 100 ps at SS to charge
# the long wire from core_clk to the tree roots. The roots move next to
# their port, so the wire hangs on them instead.
foreach port {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setLocation $x $y
    puts "cts: [$inst getName] moved to $port"
  }
}

detailed_placement
global_connect

# SCAN CHAINS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
restitch_scan_chains $build_dir/reports/4_cts.scan_chains.tsv

# REPAIR
# The SDC is read again now that the tree exists, so that the port budgets
# count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
repair_design
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# One pass of hold repair left the 64x64 macro inputs 49 ps short at FF
# (RSZ-0064), and a second pass mended them.
repair_timing -setup -setup_margin $setup_margin -max_passes 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/4_cts.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/4_cts.hold_paths.txt
write_summary 4_cts $build_dir/reports/4_cts.summary.txt

write_db $build_dir/4_cts.odb
