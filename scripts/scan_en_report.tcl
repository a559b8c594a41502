# Reports the worst setup and hold slack of the paths from scan_en in shift
# mode, at one corner (CORNER = SS or FF), on the final database with its
# extracted parasitics and the hand-off SDC of shift. One corner a session,
# as signoff times them. A report, not a check: it fails only when it cannot
# read its inputs or finds no path from scan_en.
#   CORNER=FF openroad -exit -no_init scripts/scan_en_report.tcl
source flow/setup.tcl
set corner $::env(CORNER)
set database $build_dir/6_final.odb
set sdc $build_dir/handoff/${design}_shift.sdc
set spef $build_dir/6_final_$corner.spef
foreach file [list $database $sdc $spef] {
  if {![file exists $file]} {
    puts "scan_en_report: no file $file"
    exit 1
  }
}
read_db $database
read_libraries [list [string tolower $corner]]
set_parasitic_model
read_sdc $sdc
read_spef $spef

foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "scan_en_report: no $kind path from scan_en at $corner"
    exit 1
  }
  # One path comes for each clock's group: the worst of them is reported.
  set slack {}
  foreach path $paths {
    set path_slack [get_property $path slack]
    if {$slack eq {} || $path_slack < $slack} {
      set slack $path_slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "scan_en %s at %s: %+.1f ps to %s" $kind $corner $slack $endpoint]
}
