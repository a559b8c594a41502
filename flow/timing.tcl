# TIMING SETUP FOR REPAIR
# The stages after placement repair at SS for setup and at FF for hold, so
# both corners are loaded and the SRAM typical view serves each of them.
set repair_corners {ss ff}
set hold_margin 10
set setup_margin 10
set shift_hold_margin 30

# Reads a mode's constraints as repair needs them. func holds scan_en at 0,
# which leaves the SE pins with no slew and the shift paths through SI
# untimed, so the flow sets it free. func gives scan_en no clock, so its
# fanout is repaired for slew and load like any other net and its timing is
# left to shift, where it has a 400 ps budget against every shift clock.
proc read_constraints {mode} {
  read_sdc constraints/duc_$mode.sdc
  unset_case_analysis [get_ports scan_en]
}

# Writes the slack of every corner, the cell count, the SLVT share and the
# area of the loaded design.
proc write_summary {stage file} {
  global repair_corners
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $file w]
  puts $handle "stage $stage"
  foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    foreach {label side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $handle [format "%-2s %-5s WNS %8.1f ps  TNS %10.1f ps" [string toupper $corner] $label $worst $total]
    }
  }

  set cells 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match BUF* $name]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $handle "cells         $cells (macros, taps and fill aside)"
  puts $handle "buffers       $buffers"
  puts $handle [format "SLVT share    %.1f %%" [expr {100.0 * $slvt / $cells}]]
  puts $handle [format "cell area     %.1f um2" $cell_area]
  puts $handle [format "utilization   %.1f %%" [expr {100 * $placed_area / $core_area}]]
  close $handle
}
