# TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core_outside [at_mean_arrival core_clk]
set outside $core_outside

set rb_outputs [get_ports {rb_data* rb_valid}]
set_input_delay {*}$outside -max 424 [get_ports rb_ready]
set_input_delay {*}$outside -min 0 [get_ports rb_ready]
set_output_delay {*}$outside -max 424 $rb_outputs
set_output_delay {*}$outside -min 0 $rb_outputs

set dac_outputs [get_ports {dac_i* dac_q* dac_channel* dac_valid}]
set_input_delay {*}$outside -max 612 [get_ports dac_frame]
set_input_delay {*}$outside -min 0 [get_ports dac_frame]
set_output_delay {*}$outside -max 612 $dac_outputs
set_output_delay {*}$outside -min 0 $dac_outputs

# LANE PORTS
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane${lane}_clk]
  set lane_outside($lane) $outside
  set lane_inputs [get_ports "lane${lane}_data* lane${lane}_valid"]
  set_input_delay {*}$outside -max 2000 $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs
}

# SCAN CHAINS
# Chains 0 to 3 shift on their lane clocks and chains 4 to 15 on core_clk.
# The chain ports get 400 ps outside the block in every mode.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set outside $lane_outside($chain)
  } else {
    set outside $core_outside
  }
  set_input_delay {*}$outside -max 400 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 400 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}

# RESETS
set reset_ports [get_ports {core_rst_n lane*_rst_n}]

# The reset ports are asynchronous. They only reach the asynchronous set of
# their reset_sync chains, which release on the clock, so the wire to each
# chain is bounded instead of timed against a clock.
set_max_delay -ignore_clock_latency 700 -from $reset_ports

# Removal is not checked, because the chains release a cycle later.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Only the elastic buffers in the lane_rx units cross between the lane and
# core clocks. Each crossing is bounded at 700 ps from its source to the
# first stage and has no hold check, because the clocks have no phase
# relation. The sources are taken as every register of the sending clock,
# since synthesis may merge a Gray bit with its binary twin and rename it,
# and taking the clock itself would also bound scan_en, which shift times
# against every clock.
set core_registers [all_registers -clock [get_clocks core_clk]]
foreach lane {0 1 2 3} {
  set rx u_lane$lane
  set lane_registers [all_registers -clock [get_clocks lane${lane}_clk]]

  # Gray write pointer into the core.
  set_max_delay -ignore_clock_latency 700 -from $lane_registers -to [get_cells $rx.u_wr_sync.stage_q*]
  # Gray write pointer, no hold between unrelated clocks.
  set_false_path -hold -from $lane_registers -to [get_cells $rx.u_wr_sync.stage_q*]

  # Gray read pointer into the lane.
  set_max_delay -ignore_clock_latency 700 -from $core_registers -to [get_cells $rx.u_rd_sync.stage_q*]
  # Gray read pointer, no hold between unrelated clocks.
  set_false_path -hold -from $core_registers -to [get_cells $rx.u_rd_sync.stage_q*]

  # Lane reset flag into the core.
  set_max_delay -ignore_clock_latency 700 -from $lane_registers -to [get_cells $rx.u_rst_flag_sync.stage_q*]
  # Lane reset flag, no hold between unrelated clocks.
  set_false_path -hold -from $lane_registers -to [get_cells $rx.u_rst_flag_sync.stage_q*]

  # Core reset flag into the lane.
  set_max_delay -ignore_clock_latency 700 -from $core_registers -to [get_cells $rx.u_core_rst_sync.stage_q*]
  # Core reset flag, no hold between unrelated clocks.
  set_false_path -hold -from $core_registers -to [get_cells $rx.u_core_rst_sync.stage_q*]

  # Lane clock toggle into the core watchdog.
  set_max_delay -ignore_clock_latency 700 -from $lane_registers -to [get_cells $rx.u_toggle_sync.stage_q*]
  # Lane clock toggle, no hold between unrelated clocks.
  set_false_path -hold -from $lane_registers -to [get_cells $rx.u_toggle_sync.stage_q*]

  # The word store reaches the core only through the head multiplexer, which
  # selects a word once the synchronized write pointer shows it, two core
  # cycles or more after the word was written.
  set_max_delay -ignore_clock_latency 700 -from [get_cells $rx.g_word*] -to [get_clocks core_clk]
  # Word store, no hold between unrelated clocks.
  set_false_path -hold -from [get_cells $rx.g_word*] -to [get_clocks core_clk]
}
