source flow/setup.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# MODE names the committed constraints (func or shift). OUTPUT is the SDC to
# write, and ARRIVALS, if set, the table of mean clock arrivals.
set mode $::env(MODE)
set sdc_file constraints/duc_$mode.sdc
set output_file $::env(OUTPUT)

# DESIGN
# The port budgets are resolved with both corners loaded, so each reference
# pin is the register nearest the mean arrival at SS and at FF together.
read_db $build_dir/6_final.odb
read_libraries {ss ff}
set_parasitic_model
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final_[string toupper $corner].spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

set reference_pins [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  if {[dict exists $reference_pins $clock]} {
    error "handoff_sdc: $clock has more than one reference pin"
  }
  dict set reference_pins $clock $pin
}
if {![dict size $reference_pins]} {
  error "handoff_sdc: $sdc_file placed no port budget on a mean clock arrival"
}

# MEAN ARRIVALS
if {[info exists ::env(ARRIVALS)]} {
  set lines [list [join {clock corner mean_ps reference_pin reference_ps} \t]]
  dict for {clock pin} $reference_pins {
    foreach corner {ss ff} {
      set mean [mean_clock_arrival $clock $corner]
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set latency [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]
      lappend lines [join [list $clock [string toupper $corner] [format %.1f $mean] $pin [format %.1f [sta::time_sta_ui $latency]]] \t]
    }
  }
  set handle [open $::env(ARRIVALS) w]
  puts $handle [join $lines \n]
  close $handle
}

# FLATTEN
# The committed files are copied in reading order. The sign-off tool's
# procedure file gives way to a table of the resolved reference pins, and each at_mean_arrival
# call to the words it returned.
proc flatten {file} {
  global reference_pins
  set text {}
  set handle [open $file]
  foreach line [split [string trimright [read $handle]] \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$} $line -> name]} {
      lappend text {*}[flatten [file join [file dirname $file] $name]]
    } elseif {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      lappend text "# Clock pins of the registers nearest the mean arrival at SS and FF"
      lappend text "set reference_pins \[dict create \\"
      dict for {clock pin} $reference_pins {
        lappend text "  $clock [list $pin] \\"
      }
      lappend text "\]"
    } else {
      lappend text $line
    }
  }
  close $handle
  return $text
}

set text [join [flatten $sdc_file] \n]
set text [regsub -all {\[at_mean_arrival ([^\]\s]+)\]} $text {[list -clock \1 -reference_pin [get_pins [dict get $reference_pins \1]]]}]
set text [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*(set_propagated_clock[^\n]*)\n\}} $text {\1}]
foreach pattern {at_mean_arrival clock_tree_built {info script} {^\s*source\s}} {
  if {[regexp -line $pattern $text]} {
    error "handoff_sdc: '$pattern' is left in the $mode constraints"
  }
}

set handle [open $output_file w]
puts $handle "# Written by make handoff (flow/handoff_sdc.tcl) from $sdc_file on the final database."
puts $handle $text
close $handle
