source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# VIEW is lef for the abstract, or the corner of a timing model (SS or FF).
# With several corners loaded, the fast model took the slow clock-to-output,
# so each model is written in a session of its own.
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)

proc write_with_header {file header body} {
  set handle [open $file w]
  puts $handle $header
  puts -nonewline $handle $body
  close $handle
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

read_db $build_dir/6_final.odb

# ABSTRACT
if {$view eq "lef"} {
  set scratch $build_dir/duc.abstract.lef
  write_abstract_lef -bloat_occupied_layers $scratch
  write_with_header $handoff_dir/duc.lef "# Written by make views (flow/views.tcl) from the final database of duc." [read_text $scratch]
  file delete $scratch
  exit
}

# TIMING MODEL
# The model is written from the hand-off func constraints without the port
# driving cell, which write_timing_model would count into every arc. The
# chip adds its own drivers.
set corner $view
read_libraries [list [string tolower $corner]]
set_parasitic_model

set sdc_lines {}
set dropped 0
foreach line [split [read_text $handoff_dir/duc_func.sdc] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend sdc_lines $line
}
if {$dropped == 0} {
  error "views: no set_driving_cell found in $handoff_dir/duc_func.sdc"
}
set ideal_sdc $build_dir/duc_func_ideal_$corner.sdc
set handle [open $ideal_sdc w]
puts $handle [join $sdc_lines \n]
close $handle

read_sdc $ideal_sdc
read_spef $build_dir/6_final_$corner.spef

set scratch $build_dir/duc_$corner.model.lib
write_timing_model -library_name duc_$corner -cell_name duc $scratch
write_with_header $handoff_dir/duc_$corner.lib "/* Written by make views (flow/views.tcl) from the final database of duc, $corner corner. */" [read_text $scratch]
file delete $scratch $ideal_sdc
