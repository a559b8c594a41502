source flow/setup.tcl
source flow/timing.tcl
set_thread_count $threads

# DB names a database with a built tree and REPORT the file to write. With
# SPEF set, the parasitics are read from it at both corners, and otherwise
# estimated from placement.
set db_file $::env(DB)
set report_file $::env(REPORT)

# DESIGN
read_db $db_file
read_libraries $repair_corners
set ::clock_tree_built 1
read_sdc constraints/duc_func.sdc
set_parasitic_model
if {[info exists ::env(SPEF)]} {
  foreach corner $repair_corners {
    read_spef -corner $corner $::env(SPEF)
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# ARRIVALS
# A register's arrival is midway between its early and late clock arrival,
# which takes the derates out, as signoff measures it.
proc arrival {pin clock corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# INTERFACES
# The port registers of an interface launch to its outputs or capture from
# its inputs.
set interfaces [list \
  converter core_clk [get_ports {dac_i* dac_q* dac_channel* dac_valid}] [get_ports dac_frame] \
  read-back core_clk [get_ports {rb_data* rb_valid}] [get_ports rb_ready]]
foreach lane {0 1 2 3} {
  lappend interfaces lane$lane lane${lane}_clk {} [get_ports "lane${lane}_data* lane${lane}_valid"]
}

set handle [open $report_file w]
puts $handle "Port registers of $design, func mode, parasitics $parasitics"
puts $handle "Spread is the largest distance of one register from the interface's mean,"
puts $handle "offset the distance of that mean from the mean of all the clock's registers."
puts $handle ""
puts $handle [format "%-10s %-6s %9s %8s %8s %8s %9s %8s" interface corner registers "min ps" "mean ps" "max ps" "spread ps" "offset ps"]

foreach {interface clock outputs inputs} $interfaces {
  set pins {}
  if {[llength $outputs]} {
    foreach start [get_fanin -to $outputs -flat -startpoints_only] {
      if {[string match */CLK [get_full_name $start]] && ![string match ICG* [get_name [[$start instance] cell]]]} {
        lappend pins [get_full_name $start]
      }
    }
  }
  # The input fanout runs on through the clock gates that the inputs enable,
  # so only the flops that take an input at D count.
  foreach end [get_fanout -from $inputs -flat -endpoints_only] {
    if {[get_name $end] ne "D" && ![string match */D [get_full_name $end]]} {
      continue
    }
    lappend pins [get_full_name [$end instance]]/CLK
  }
  set pins [lsort -unique $pins]
  foreach corner $repair_corners {
    set all {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
      if {[[[$pin instance] cell] is_leaf] && ![string match fake* [get_name [[$pin instance] cell]]]} {
        set value [arrival $pin $clock $corner]
        if {$value ne ""} {
          lappend all $value
        }
      }
    }
    set values {}
    foreach name $pins {
      set value [arrival [get_pins $name] $clock $corner]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {[llength $values] == 0} {
      puts $handle [format "%-10s %-6s no port registers found" $interface [string toupper $corner]]
      continue
    }
    set average [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {max($high - $average, $average - $low)}]
    set offset [expr {$average - [mean $all]}]
    puts $handle [format "%-10s %-6s %9d %8.1f %8.1f %8.1f %9.1f %8.1f" $interface [string toupper $corner] [llength $values] $low $average $high $spread $offset]
  }
}
close $handle
