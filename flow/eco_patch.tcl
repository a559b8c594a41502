source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads
set reports $build_dir/reports

# DESIGN
# The round starts from the copy of the released database and never from a
# database that it wrote itself.
read_db $build_dir/start.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no master $name"
  }
  return $found
}

# The database escapes the brackets of names that are not bus bits.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_port {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# FILL
# Fill goes back in the final stage, after routing.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers taken out"

# TIMING
read_libraries $repair_corners
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use
foreach corner $repair_corners {
  read_spef -corner $corner $::env(START_DIR)/6_final_[string toupper $corner].spef
}
write_summary eco_patch $reports/7_1_patch.before.txt

# The incremental global route starts before the patch. It routes again
# only the nets that change after its start, so nets that the patch made
# before it were never routed: 22 in try 3 and, with the patch cells
# legalized before it, all 92 in try 4 (runs/eco_round.rst). Connecting
# their pins again after the start did not change that in try 5.
global_route -start_incremental

# PATCH
# The patch holds the fan-in cones of the registers whose next state
# changed, as the new synthesis maps them. Their leaves are register
# outputs, ports and constants, which are found here by name.
set patch_lines [exec python3 flow/eco_patch_lines.py $build_dir/eco_patch.json]
set leaf_nets [dict create]
set patch_cells {}
set patch_nets [dict create]
set touched [dict create]
set net_index 0
set cell_index 0
set old_d_nets {}

proc patch_net {name} {
  global block leaf_nets patch_nets net_index
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  if {![dict exists $patch_nets $name]} {
    set net [odb::dbNet_create $block eco_net_$net_index]
    incr net_index
    dict set patch_nets $name $net
  }
  return [dict get $patch_nets $name]
}

foreach line [split $patch_lines \n] {
  set kind [lindex $line 0]
  switch $kind {
    leaf {
      lassign $line kind name type
      if {$type eq "register"} {
        lassign [lrange $line 3 end] instance pin
        set inst [find_inst $instance]
        if {$inst eq "NULL"} {
          error "eco: leaf register $instance is not in the start database"
        }
        set net [[$inst findITerm $pin] getNet]
      } elseif {$type eq "port"} {
        set bterm [find_port [lindex $line 3]]
        if {$bterm eq "NULL"} {
          error "eco: leaf port [lindex $line 3] is not in the start database"
        }
        set net [$bterm getNet]
      } else {
        set value [lindex $line 3]
        set tie [odb::dbInst_create $block [master [lindex [expr {$value ? $tie_high : $tie_low}] 0]] eco_tie_$cell_index]
        incr cell_index
        lappend patch_cells $tie
        set net [odb::dbNet_create $block eco_net_$net_index]
        incr net_index
        [$tie findITerm [lindex [expr {$value ? $tie_high : $tie_low}] 1]] connect $net
      }
      if {$net eq "NULL"} {
        error "eco: leaf $name has no net in the start database"
      }
      dict set leaf_nets $name $net
    }
    cell {
      lassign $line kind name cell pins
      set inst [odb::dbInst_create $block [master $cell] eco_cell_$cell_index]
      incr cell_index
      lappend patch_cells $inst
      foreach {pin name} $pins {
        [$inst findITerm $pin] connect [patch_net $name]
      }
    }
    register {
      lassign $line kind instance pin name
      set inst [find_inst $instance]
      if {$inst eq "NULL"} {
        error "eco: register $instance is not in the start database"
      }
      set iterm [$inst findITerm $pin]
      lappend old_d_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $name]
      dict set touched [[$iterm getNet] getName] 1
    }
    default {
      error "eco: unread patch line: $line"
    }
  }
}
puts "eco: [llength $patch_cells] patch cells, [dict size $patch_nets] patch nets, [dict size $leaf_nets] leaves"

# SWEEP
# Gates that drove only the replaced cones are removed, back to the first
# gate with another load. The work list holds net names, since cones that
# share a gate put its nets on the list more than once, and a handle to a
# destroyed net corrupts the heap.
set swept {}
set work $old_d_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[load_count $net] > 0 || [$net isSpecial]} {
    dict set touched [$net getName] 1
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DLL|TAPCELL)} $cell] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $swept] gates swept: $swept"

# PATCH PLACEMENT
# Each patch cell starts at the mean of the cells it connects to, found by a
# few rounds of averaging with the start cells held, and is made legal below.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set anchors {}
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[lsearch -exact $patch_cells $peer] < 0} {
        lappend anchors {*}[inst_center $peer]
      }
    }
  }
}
if {[llength $anchors]} {
  set sum_x 0
  set sum_y 0
  foreach {x y} $anchors {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $anchors] / 2}]
  set center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
foreach inst $patch_cells {
  $inst setLocation {*}$center
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $patch_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst} {
          lassign [inst_center $peer] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# The patch cells are made legal with every start cell locked.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# HOLD REPAIR
# duc_t6 repairs both modes to 12 ps, twice the margin that flat timing at a
# top needs, since new buffers and rerouted neighbours lose a few ps once
# routed. At FF 1,781 endpoints of its start hold by less than 15 ps and
# 20,982 by less than 25 ps, so a larger margin would rebuild the block.
# duc repairs only what its patch breaks, at 5 ps, below the 7.2 ps that
# every endpoint of its start holds at FF.
set eco_hold_margin [dict get [dict create duc 5 duc_t6 12] $design]
set count [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
set func_buffers [expr {[llength [$block getInsts]] - $count}]

# The shift constraints are read over those of func, whose exceptions stay,
# so shift may be repaired less than it needs. Sign-off times each mode in
# a session of its own.
read_sdc constraints/duc_shift.sdc
unset_case_analysis [get_ports scan_en]
set count [llength [$block getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
set shift_buffers [expr {[llength [$block getInsts]] - $count}]
read_constraints func

# SPARES
# duc_t6 gets clusters on a grid over the standard-cell area, each with the
# gates that a logic fix needs. ASAP7 has no 2:1 mux cell, so the AO22 serves
# as one with an inverter on the select. Inputs are tied low, outputs left
# open.
set spare_kinds {
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 3
  BUFx2_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 1 DFFHQNx1_ASAP7_75t_L 2
}
set spare_ties_per_cluster 4
set columns [dict get [dict create duc 0 duc_t6 8] $design]
set rows [dict get [dict create duc 0 duc_t6 6] $design]
set macros_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {5 * $dbu}]
    lappend macros_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set spares {}
set spare_table {}
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $columns)}]
    set y [expr {[$core yMin] + int(([$core dy]) * ($row + 0.5) / $rows)}]
    set blocked 0
    foreach box $macros_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set pins {}
    set members {}
    foreach {cell count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [master $cell] spare_${cluster}_[llength $members]]
        lappend members $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
      }
    }
    set per_tie [expr {int(ceil(double([llength $pins]) / $spare_ties_per_cluster))}]
    for {set tie 0} {$tie < $spare_ties_per_cluster} {incr tie} {
      set inst [odb::dbInst_create $block [master [lindex $tie_low 0]] spare_${cluster}_[llength $members]]
      lappend members $inst
      set net [odb::dbNet_create $block spare_${cluster}_tie$tie]
      [$inst findITerm [lindex $tie_low 1]] connect $net
      foreach iterm [lrange $pins [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]] {
        $iterm connect $net
      }
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
    lappend spare_table [list $cluster [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] [llength $members]]
    incr cluster
  }
}
puts "eco: [llength $spares] spare cells in $cluster clusters"

# LEGALIZATION
# Every start cell is locked, resized ones included, and so are the patch
# cells, so only hold buffers and spares can move.
set held {}
foreach inst [$block getInsts] {
  if {([dict exists $start_masters [$inst getName]] || [string match eco_* [$inst getName]]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO ROUTE AGAIN
# The nets of every cell that the round added or resized lose their wires,
# as did the nets of the swept gates with them.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[dict exists $start_masters $name]} {
    if {[dict get $start_masters $name] eq $cell} {
      continue
    }
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
set rerouted_handle [open $reports/7_1_patch.rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $rerouted_handle $name
  incr rerouted
}
puts "eco: $rerouted nets to route again; $resized start cells resized"
global_route -end_incremental -congestion_report_file $reports/7_1_patch.congestion.rpt

# The supply pins of a do-not-touch cell are skipped by global_connect, so
# the spares are marked only once they are connected.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}

# RECORD
set handle [open $reports/7_1_patch.record.txt w]
puts $handle "fillers taken out    $fillers"
puts $handle "patch cells          [llength $patch_cells]"
puts $handle "gates swept          [llength $swept] ([join $swept { }])"
puts $handle "start cells resized  $resized"
puts $handle "hold buffers         $func_buffers in func, $shift_buffers in shift"
puts $handle "spare cells          [llength $spares] in $cluster clusters"
puts $handle "nets to route again  $rerouted"
close $handle
set handle [open $reports/7_1_patch.spares.tsv w]
puts $handle "cluster\tx_um\ty_um\tcells"
foreach entry $spare_table {
  puts $handle [join $entry \t]
}
close $handle
write_db $build_dir/7_1_patch.odb

# DETAILED ROUTE
# The global routes of the incremental run stay in this session only, so the
# router runs here. It routes the nets that were left without wires and may
# rip up the wires of their neighbours. When the nets of every start cell
# that abuts a new cell lost their wires too, the router's repair ripped up
# untouched nets and stopped with DRT-1231 on scan pins of flops that it
# could not reach again (runs/eco_round.rst). Should that happen, the nets
# of the pins that it names lose their wires and the route runs again, at
# most three times.
set attempts 0
while {1} {
  incr attempts
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/7_2_route.drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || $attempts == 3 || [llength $pins] == 0} {
    error "eco: detailed route failed in try $attempts: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router named $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: try $attempts stopped on $pin without access point, net [$net getName] routed again"
    puts $rerouted_handle [$net getName]
    incr rerouted
  }
}

set markers 0
if {[file exists $reports/7_2_route.drc.rpt]} {
  set handle [open $reports/7_2_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
close $rerouted_handle
puts "eco: $markers violations left after $attempts tries, $rerouted nets routed again"

# A net that the global router never saw gets no wire and no violation.
set ::eco_wires_sourced 1
source flow/eco_wires.tcl
set unwired [eco_unwired_nets $block]
if {[llength $unwired]} {
  error "eco: [llength $unwired] nets have no wire after the route: [lrange $unwired 0 9]"
}
write_db $build_dir/5_2_eco.odb
