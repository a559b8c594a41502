source flow/setup.tcl

# PLACED_DB and SDC_FILE stand in for the placed database and the mode's
# constraints when a damaged copy is checked.
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set db_file $build_dir/3_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set db_file $::env(PLACED_DB)
}
set sdc_file constraints/duc_$mode.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# DESIGN
read_db $db_file
read_libraries {ss}
set_parasitic_model
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# MACROS
# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and
# each net reaches all its shapes from the block pins.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose > 5} {
  fail "$loose supply pins are not on a supply net"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply $supply has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $supply} message]} {
    fail "check_power_grid $supply: $message"
  }
}

# CONSTRAINTS
# Every object query in the SDC must find something unless it says -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc_file

# In func every endpoint is timed. The reset ports have no input delay, since
# a set_max_delay bounds them. Shift is not held to this, because OpenSTA
# passes no clock through a clock gate whose test enable is held at 1.
if {$mode eq "func"} {
  file mkdir $build_dir/reports
  set report $build_dir/reports/3_place_func.unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set listed ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
      set listed $warning
      if {![string match "*input ports missing set_input_delay*" $warning]} {
        fail "check_setup: $warning"
      }
    } elseif {[regexp {^\s+(\S+)} $line -> port] && [string match "*input ports missing*" $listed]} {
      if {![regexp {^(core|lane[0-3])_rst_n$} $port]} {
        fail "input $port has no input delay"
      }
    }
  }

  # check_setup does not count an output without a delay as an endpoint.
  foreach port [all_outputs] {
    if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
      fail "output [get_full_name $port] is not timed"
    }
  }
}

# VERDICT
if {$failures} {
  puts "check_place $mode: $failures failures"
  exit 1
}
puts "check_place $mode: all passed"
exit 0
