source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads
set reports $build_dir/reports

# DESIGN
read_db $build_dir/5_1_grt.odb
read_libraries $repair_corners
set ::clock_tree_built 1
read_constraints func
set_parasitic_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
  error "route: the database has no global routes"
}

# DETAILED ROUTE
# ASAP7 has no antenna rules, so no diodes are placed.
detailed_route -output_drc $reports/5_route.drc.rpt -drc_report_iter_step 5 -verbose 1

# The router's last report lists each violation that remains.
set markers 0
if {[file exists $reports/5_route.drc.rpt]} {
  set handle [open $reports/5_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "route: $markers violations left"

write_db $build_dir/5_route.odb
