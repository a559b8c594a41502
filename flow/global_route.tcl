source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads
set reports $build_dir/reports

# DESIGN
read_db $build_dir/4_cts.odb
read_libraries $repair_corners
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use

# GLOBAL ROUTE
# The platform takes a quarter of every layer's tracks away for the detailed
# router. Pin access crowds M2 and M3 most, so they keep more in reserve.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_summary 5_1_grt $reports/5_1_grt.before_repair.txt

# REPAIR
# Wires from the router load the drivers more than the placement estimate
# did. Repair runs between incremental routes, so only the nets that it
# touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_passes 10
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_incremental.rpt
global_connect

# REPORT
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/5_1_grt.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/5_1_grt.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt.electrical.txt
write_summary 5_1_grt $reports/5_1_grt.summary.txt

write_db $build_dir/5_1_grt.odb
