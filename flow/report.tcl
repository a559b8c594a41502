source flow/setup.tcl
set_thread_count $threads

set stage $::env(STAGE)
set mode $::env(MODE)
set reports $build_dir/reports
set prefix $reports/${stage}_$mode

# DESIGN
read_db $build_dir/$stage.odb
read_libraries {ss}
read_sdc constraints/duc_$mode.sdc
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PARASITICS
# Before routing the wires are estimated from placement.
estimate_parasitics -placement

# PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $prefix.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
check_setup -verbose > $prefix.check_setup.txt

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[$master isSequential]} {
    incr flops
  }
}

set handle [open $prefix.summary.txt w]
puts $handle "stage $stage, mode $mode, SS corner, parasitics estimated from placement"
foreach {label side} {setup max hold min} {
  puts $handle [format "%-5s WNS        %.1f ps" $label [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $handle [format "%-5s TNS        %.1f ps" $label [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
foreach group {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
  set path [find_timing_paths -path_group $group -path_delay max]
  if {[llength $path]} {
    puts $handle [format "setup slack %-10s %.1f ps" $group [get_property [lindex $path 0] slack]]
  }
}
puts $handle "cells            $cells (macros, taps and fill aside)"
puts $handle "flops            $flops"
puts $handle [format "SLVT share       %.1f %%" [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $handle [format "cell area        %.1f um2" $cell_area]
puts $handle [format "utilization      %.1f %% (cells, taps and macros over the core)" [expr {100 * $placed_area / $core_area}]]
close $handle

# PICTURE
if {$mode eq "func"} {
  set def_file $build_dir/$stage.def
  write_def $def_file
  exec python3 flow/layout_image.py $def_file $build_dir/$stage.png $tech_lef {*}$cell_lefs {*}$macro_lefs 2>@1
}
