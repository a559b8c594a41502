source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads
set reports $build_dir/reports

# DESIGN
read_db $build_dir/5_2_eco.odb
read_libraries $repair_corners
set block [ord::get_db_block]

# FILL
# Plain filler only, since decap cells added after routing can break the
# spacing to the wires above them. Each flavour fills next to its own cells,
# since the placer matches the implant.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the loaded design.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of each corner holds
# the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $repair_corners {
  write_spef $build_dir/6_final_[string toupper $corner].spef
}

# FINAL TIMING
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_final_[string toupper $corner].spef
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/6_final.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/6_final.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.txt
check_antennas -report_file $reports/6_final.antenna.txt
write_summary 6_final $reports/6_final.summary.txt
