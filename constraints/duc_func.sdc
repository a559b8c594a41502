# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 5120 [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation holds the scan enable low, so the flops capture on D
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] duc_common.sdc]
