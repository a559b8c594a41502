source flow/setup.tcl
source scripts/clock_tree.tcl

# INPUTS
# DB names a database with a built clock tree. SPEF_SS and SPEF_FF give its
# extracted parasitics, and without them the wires are estimated from
# placement. REPORT, if set, receives a copy of the report.
set db_file $build_dir/4_cts.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
set spef_files [dict create]
foreach corner {ss ff} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set spef_files $corner $::env($name)
  }
}
if {[dict size $spef_files] == 1} {
  error "clock_report: SPEF_SS and SPEF_FF must be given together"
}
foreach file [concat $db_file [dict values $spef_files]] {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}

set text {}
set failures {}

proc finish {} {
  global text failures
  foreach failure $failures {
    lappend text "FAIL $failure"
  }
  lappend text "clock_report: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
  puts [join $text \n]
  if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    set handle [open $::env(REPORT) w]
    puts $handle [join $text \n]
    close $handle
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# DESIGN
read_db $db_file
read_libraries {ss ff}
lappend text "Clock trees of $design, func mode, SS and FF corners"
lappend text "database   $db_file"

# A database without a tree has nothing to measure, and its ideal clocks
# would show no skew at all.
set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
set tree_faults [clock_tree_faults $clocks]
if {[llength $tree_faults]} {
  foreach fault $tree_faults {
    lappend failures "no clock tree: $fault"
  }
  finish
}
set clock_tree_built 1
read_sdc constraints/duc_func.sdc
set_parasitic_model

# PARASITICS
if {[dict size $spef_files]} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  lappend text "parasitics extracted ([dict get $spef_files ss], [dict get $spef_files ff])"
} else {
  estimate_parasitics -placement
  lappend text "parasitics estimated from placement"
}

# ARRIVALS
# A register's arrival is the mean of its early and late clock arrival for
# the rising edge, which is the arrival without the 5% derates of the SDC.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\d+ $corner \\^$side $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [expr {($early + $late) / 2 * 1e12}]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# DOMAINS
# Every edge-triggered sink counts, flops and SRAM macros alike.
set arrivals [dict create]
set sink_clock [dict create]
lappend text ""
lappend text [format "%-10s %-6s %6s %8s %8s %8s %8s  %s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" result]
set skew_limit 80.0
foreach clock $clocks {
  set insertion_limit [expr {$clock eq "core_clk" ? 350.0 : 300.0}]
  set pins [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]]
  if {[llength $pins] == 0} {
    lappend failures "$clock reaches no register"
    continue
  }
  foreach corner {ss ff} {
    set values {}
    set missing 0
    foreach pin $pins {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        incr missing
        continue
      }
      lappend values $arrival
      dict set arrivals $corner [get_full_name $pin] $arrival
      dict set sink_clock [get_full_name $pin] $clock
    }
    if {$missing} {
      lappend failures "$clock at $corner: $missing register clock pins have no propagated arrival"
    }
    if {[llength $values] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    set result PASS
    if {$latest > $insertion_limit} {
      lappend failures [format "%s at %s: insertion delay %.1f ps over %.0f ps" $clock $corner $latest $insertion_limit]
      set result FAIL
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s at %s: skew %.1f ps over %.0f ps" $clock $corner $skew $skew_limit]
      set result FAIL
    }
    lappend text [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock [string toupper $corner] [llength $values] $earliest [mean $values] $latest $skew $result]
  }
}

# The port registers' spread about their mean is signoff's clocks check, and
# is not measured here.

lappend text ""
finish
