source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# VIEW is lef for the abstract, or the corner of a timing model (SS or FF)
# with MODE naming its constraints (func or shift). With several corners
# loaded, the fast model took the slow clock-to-output, so each model is
# written in a session of its own.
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
# write_abstract_lef obstructs the bounding box of the shapes on each layer,
# which stops 0.57 um short of the north edge, where the top row ends. The
# obstructions are drawn again over the whole outline, open only at the pins.
if {$view eq "lef"} {
  set scratch $build_dir/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $scratch
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set text [exec python3 flow/abstract_obstructions.py $scratch $dbu {*}$outline]
  write_with_header $handoff_dir/$design.lef "# Written by make views (flow/views.tcl) from the final database of $design." $text
  file delete $scratch
  exit
}

# TIMING MODEL
# The model is written from the hand-off constraints of its mode without the
# port driving cell, which write_timing_model would count into every arc.
# The chip adds its own drivers.
set corner $view
set mode $::env(MODE)
read_libraries [list [string tolower $corner]]
set_parasitic_model

set sdc_lines {}
set dropped 0
foreach line [split [read_text $handoff_dir/${design}_$mode.sdc] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend sdc_lines $line
}
if {$dropped == 0} {
  error "views: no set_driving_cell found in $handoff_dir/${design}_$mode.sdc"
}
set ideal_sdc $build_dir/${design}_${mode}_ideal_$corner.sdc
set handle [open $ideal_sdc w]
puts $handle [join $sdc_lines \n]
close $handle

read_sdc $ideal_sdc
read_spef $build_dir/6_final_$corner.spef

set library ${design}_${mode}_$corner
set scratch $build_dir/$library.model.lib
write_timing_model -library_name $library -cell_name $design $scratch

# The timing groups of a pin come out in an order that follows the session's
# memory layout, so they are sorted by related pin and type.
set text [exec -keepnewline python3 flow/liberty_order.py $scratch]
write_with_header $handoff_dir/$library.lib "/* Written by make views (flow/views.tcl) from the final database of $design, $mode mode, $corner corner. */" $text
file delete $scratch $ideal_sdc
