source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# SDC names the constraints to time, MODE and CORNER the run. The SPEF is
# read before the constraints, which may measure the built tree, and again
# after them, because a load set later is timed wrongly until then.
set sdc_file $::env(SDC)
set corner $::env(CORNER)
set spef_file $build_dir/6_final_$corner.spef

read_db $build_dir/6_final.odb
read_libraries [list [string tolower $corner]]
set_parasitic_model
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# WORST SLACK
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return -
  }
  return [format %.2f [sta::time_sta_ui [$path slack]]]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set line [list $::env(MODE) $corner [file tail $sdc_file]]
foreach delay {max min} {
  lappend line [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
}
foreach delay {max min} {
  lappend line [worst -from $inputs -path_delay $delay] [worst -to $outputs -path_delay $delay]
}
puts "slack: [join $line \t]"
