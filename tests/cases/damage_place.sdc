source constraints/duc_func.sdc

# A register that no longer exists, and an output without a budget
set_false_path -hold -to [get_cells u_lane0.u_old_sync.stage_q*]
unset_output_delay -clock core_clk [get_ports dac_valid]
