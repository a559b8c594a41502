source flow/setup.tcl
source scripts/clock_tree.tcl

# INPUTS
# DB names the database. SPEF_SS and SPEF_FF give its extracted parasitics,
# and without them the wires are estimated from placement.
set db_file $build_dir/3_place.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
set report_file $build_dir/reports/gray_report.txt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
file delete $report_file
set spef_files [dict create]
foreach corner {ss ff} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set spef_files $corner $::env($name)
  }
}
if {[dict size $spef_files] == 1} {
  error "gray_report: SPEF_SS and SPEF_FF must be given together"
}
foreach file [concat $db_file [dict values $spef_files]] {
  if {![file readable $file]} {
    error "gray_report: cannot read $file"
  }
}

# DESIGN
read_db $db_file
read_libraries {ss ff}
set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
set clock_tree_built [expr {[llength [clock_tree_faults $clock_ports]] == 0}]
read_sdc constraints/duc_func.sdc
set_parasitic_model

# PARASITICS
if {[dict size $spef_files]} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  set parasitics "extracted ([dict get $spef_files ss], [dict get $spef_files ff])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# BUSES
# Each lane has a write pointer from its own clock into the core and a read
# pointer from the core into the lane.
set buses {}
foreach lane {0 1 2 3} {
  lappend buses [list lane${lane}.wr_gray u_lane$lane.u_wr_sync lane${lane}_clk]
  lappend buses [list lane${lane}.rd_gray u_lane$lane.u_rd_sync core_clk]
}

set spread_limit 120.0
set delay_limit 700.0
set failures {}
set rows {}
set summary {}
foreach bus $buses {
  lassign $bus bus_name sync source_clock

  # First stages
  # A first stage is a synchronizer flop whose D has a flop of the source
  # clock in its fan-in. Its reset gate also brings in the reset flop of
  # the receiving clock, which is left out.
  set stages {}
  foreach cell [get_cells -quiet $sync.stage_q*] {
    set d_pin [get_pins -quiet [get_full_name $cell]/D]
    if {$d_pin eq ""} {
      continue
    }
    set sources {}
    foreach start [get_fanin -to $d_pin -flat -startpoints_only] {
      set clocks [lmap clock [get_property $start clocks] {get_name $clock}]
      if {$source_clock in $clocks} {
        lappend sources $start
      }
    }
    if {[llength $sources] == 1} {
      lappend stages [list [lindex $sources 0] $d_pin]
    } elseif {[llength $sources] > 1} {
      lappend failures "$bus_name: [get_full_name $cell] has [llength $sources] source flops"
    }
  }
  if {[llength $stages] != 5} {
    lappend failures "$bus_name: found [llength $stages] first-stage flops under $sync, not 5"
    continue
  }

  # Delays
  # The SDC bounds each crossing with set_max_delay -ignore_clock_latency,
  # so the arrival counts from the clock pin of the source flop. Any
  # latency left in the path is taken off as well.
  set delays [dict create ss {} ff {}]
  foreach stage $stages {
    lassign $stage source_pin d_pin
    set source_name [get_full_name [$source_pin instance]]
    set bit "?"
    regexp {\[([0-9]+)\][^\[]*$} $source_name -> bit
    set row [list $bus_name $bit $source_name [get_full_name [$d_pin instance]]]
    foreach corner {ss ff} {
      set path [lindex [find_timing_paths -from $source_pin -to $d_pin -path_delay max -corner $corner] 0]
      if {$path eq "" || ![$path is_path_delay]} {
        lappend failures "$bus_name bit $bit: no bounded path from $source_name at $corner"
        lappend row -
        continue
      }
      set delay [expr {([$path data_arrival_time] - [$path source_clk_latency]) * 1e12}]
      dict lappend delays $corner $delay
      lappend row $delay
    }
    lappend rows $row
  }

  # Spread and verdict
  set line [list $bus_name]
  foreach corner {ss ff} {
    set values [dict get $delays $corner]
    if {[llength $values] != 5} {
      lappend line - -
      continue
    }
    set longest [tcl::mathfunc::max {*}$values]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$values]}]
    lappend line $longest $spread
    if {$longest > $delay_limit} {
      lappend failures [format "%s: delay %.1f ps at %s, over %.0f ps" $bus_name $longest $corner $delay_limit]
    }
    if {$spread > $spread_limit} {
      lappend failures [format "%s: spread %.1f ps at %s, over %.0f ps" $bus_name $spread $corner $spread_limit]
    }
  }
  lappend summary $line
}

# REPORT
proc ps {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

set text {}
lappend text "Gray pointer buses of $design, func mode, SS and FF corners"
lappend text "database   $db_file"
lappend text "parasitics $parasitics"
lappend text "clocks     [expr {$clock_tree_built ? {propagated through the built tree} : {ideal, no tree built}}]"
lappend text "Delay from the source flop's clock pin to the D pin of the first synchronizer"
lappend text "stage, without clock latency or setup. Spread is the longest minus the"
lappend text [format "shortest delay over the five bits. Limits: delay %.0f ps, spread %.0f ps." $delay_limit $spread_limit]
lappend text ""
lappend text [format "%-14s %8s %8s %8s %8s  %s" bus "SS max" "SS sprd" "FF max" "FF sprd" result]
foreach line $summary {
  set bus_name [lindex $line 0]
  set result PASS
  foreach failure $failures {
    if {[string match "$bus_name*" $failure]} {
      set result FAIL
    }
  }
  lappend text [format "%-14s %8s %8s %8s %8s  %s" $bus_name {*}[lmap value [lrange $line 1 end] {ps $value}] $result]
}
lappend text ""
lappend text [format "%-14s %3s %8s %8s  %-44s %s" bus bit "SS ps" "FF ps" "source flop" "first stage"]
foreach row $rows {
  lassign $row bus_name bit source_name stage_name ss ff
  lappend text [format "%-14s %3s %8s %8s  %-44s %s" $bus_name $bit [ps $ss] [ps $ff] $source_name $stage_name]
}
lappend text ""
foreach failure $failures {
  lappend text "FAIL $failure"
}
lappend text "gray_report: [expr {[llength $failures] ? {FAIL} : {PASS}}]"

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $text \n]
close $handle
puts [join $text \n]
if {[llength $failures]} {
  exit 1
}
