# CLOCKS
# Scan shift runs every clock at 250 MHz.
create_clock -name core_clk -period 4000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 4000 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds the scan enable high, so every flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] duc_common.sdc]
