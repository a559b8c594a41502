source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads

# DESIGN
read_db $build_dir/4_cts.odb
read_libraries $repair_corners
set ::clock_tree_built 1
read_sdc constraints/duc_shift.sdc
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use
estimate_parasitics -placement
report_worst_slack -min -digits 1

# SCAN ENABLE HOLD
# In shift scan_en is launched against every shift clock, so a core flop's
# SE pin must not see it before the core clock, which reaches the flops
# about 150 ps after a lane clock reaches its own. Buffers go in ahead of
# the tree, one at a time, until the worst hold slack through it has the
# margin, which covers the change from estimated to routed wires (18 ps at
# FF). Hold repair with that margin would take every endpoint of the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
set tree_input ""
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_input $iterm
  }
}
set top_buffer [$tree_input getInst]
set input_pin [get_pins [$top_buffer getName]/A]
lassign [$top_buffer getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set delays 0
while {[get_property $input_pin slack_min] < $shift_hold_margin} {
  if {$delays == 8} {
    error "cts: scan_en is short of hold after $delays delay buffers"
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $input_pin] -load_pins $input_pin \
    -location $location -buffer_name scan_en_delay_$delays -net_name scan_en_delayed_$delays
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d delay buffers ahead of the scan_en tree, hold slack through it %.1f ps" $delays [get_property $input_pin slack_min]]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -through [get_ports scan_en] -format end -group_path_count 3 -digits 1

write_db $build_dir/4_cts.odb
