# CLOCKS
# Scan shift runs every clock at 250 MHz.
create_clock -name core_clk -period 4000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 4000 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] duc_common.sdc]

# SCAN ENABLE
# scan_en is left free in shift, so that it is timed to every SE pin and
# clock gate test enable. It comes from the tester with the shift clocks and
# gets 400 ps outside the block against each of them.
set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
foreach lane {0 1 2 3} {
  set_input_delay {*}$lane_outside($lane) -max 400 -add_delay [get_ports scan_en]
  set_input_delay {*}$lane_outside($lane) -min 0 -add_delay [get_ports scan_en]
}
