source flow/setup.tcl

# HANDOFF_DIR holds the views, MODE (func or shift) and CORNER (SS or FF)
# name the timing model to read. LEF or LIBERTY replace one view, to try a
# damaged one. The top netlist and SDC go to WORK_DIR.
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set library ${design}_${mode}_$corner
set work_dir $::env(WORK_DIR)
set lef_file $handoff_dir/$design.lef
if {[info exists ::env(LEF)]} {
  set lef_file $::env(LEF)
}
set lib_file $handoff_dir/$library.lib
if {[info exists ::env(LIBERTY)]} {
  set lib_file $::env(LIBERTY)
}
set netlist_file $handoff_dir/$design.v
foreach file [list $lef_file $lib_file $netlist_file] {
  if {![file readable $file]} {
    error "check_views: cannot read $file"
  }
}
file mkdir $work_dir
set failures {}

# VIEWS
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_lef $lef_file
read_libraries [list [string tolower $corner]]
read_liberty $lib_file

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check_views: $lef_file has no macro $design"
}
set lib_cell [get_lib_cells -quiet $library/$design]
if {$lib_cell eq ""} {
  error "check_views: $lib_file has no cell $design in library $library"
}

# OBSTRUCTIONS
# On every routing layer up to the highest one that the abstract uses, pins
# and obstructions together must cover the outline, so that the top routes
# nothing inside the block.
proc box_list {boxes} {
  lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

proc first_gap {shapes width height} {
  set edges [lsort -integer -unique [concat 0 $width [lmap shape $shapes {
    expr {min(max([lindex $shape 0], 0), $width)}
  }] [lmap shape $shapes {
    expr {min(max([lindex $shape 2], 0), $width)}
  }]]]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set bottom 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $bottom} {
        break
      }
      set bottom [expr {max($bottom, $y2)}]
    }
    if {$bottom < $height} {
      return [list $left $bottom $right]
    }
  }
  return {}
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set shapes [dict create]
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [lindex [box_list [list $box]] 0]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [[$box getTechLayer] getName] [lindex [box_list [list $box]] 0]
    }
  }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set highest -1
foreach name [dict keys $shapes] {
  set highest [expr {max($highest, [lsearch -exact $routing_layers $name])}]
}
if {$highest < 0} {
  lappend failures "abstract: no pin or obstruction on a routing layer"
}
foreach name [lrange $routing_layers 0 $highest] {
  set layer_shapes [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
  set gap [first_gap $layer_shapes $width $height]
  if {$gap ne ""} {
    lassign $gap left bottom right
    lappend failures [format "abstract: %s open inside the outline at x %.3f to %.3f um, from y %.3f um" \
      $name [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [expr {double($bottom) / $dbu}]]
  }
}
puts "check_views: obstructions and pins checked on [expr {$highest + 1}] routing layers"

# PINS
# Signal pins of the abstract, the timing model and the netlist, by bit.
set supplies {}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set lib_pins [dict create]
set ports [$lib_cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  }
  foreach bit $bits {
    if {![$bit is_pwr_gnd] && [$bit name] ni $supplies} {
      dict set lib_pins [$bit name] [get_property $bit direction]
    }
  }
}
$ports finish

# Only the module header and the port declarations are read.
set netlist_pins [dict create]
set netlist_order {}
set handle [open $netlist_file]
set in_module 0
while {[gets $handle line] >= 0} {
  if {[regexp "^\\s*module\\s+$design\\s*\\(" $line]} {
    set in_module 1
    continue
  }
  if {!$in_module} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} {
    lappend netlist_order [list $name $direction $high $low]
    if {$high eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_][A-Za-z0-9_]*\s+\\?[^\s]+\s*\()} $line] && [llength $netlist_order]} {
    break
  }
}
close $handle
if {![dict size $netlist_pins]} {
  error "check_views: no port of module $design in $netlist_file"
}

set names [lsort -dictionary -unique [concat [dict keys $lef_pins] [dict keys $lib_pins] [dict keys $netlist_pins]]]
foreach name $names {
  set seen {}
  foreach {view pins} [list LEF $lef_pins Liberty $lib_pins netlist $netlist_pins] {
    lappend seen [expr {[dict exists $pins $name] ? [dict get $pins $name] : "missing"}]
  }
  if {[llength [lsort -unique $seen]] != 1} {
    lappend failures "pin $name: LEF [lindex $seen 0], Liberty [lindex $seen 1], netlist [lindex $seen 2]"
  }
}
puts "check_views: [llength $names] signal pins, [dict size $lef_pins] in the LEF, [dict size $lib_pins] in the Liberty model, [dict size $netlist_pins] in the netlist"

# TOP NETLIST
set lines {}
lappend lines "module ${design}_top ([join [lmap port $netlist_order {lindex $port 0}] {, }]);"
foreach port $netlist_order {
  lassign $port name direction high low
  lappend lines [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
lappend lines "  $design u_$design ([join [lmap port $netlist_order {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
lappend lines "endmodule"
set top_netlist $work_dir/${design}_top.v
set handle [open $top_netlist w]
puts $handle [join $lines \n]
close $handle

read_verilog $top_netlist
link_design ${design}_top

# TOP CONSTRAINTS
# The chip's registers sit on ideal clocks. The model moves its own arcs by
# its clock tree delay, which the chip balances its tree against.
# Scan shift runs every clock at 250 MHz and leaves scan_en free.
set periods [dict create func {941.176 5120} shift {4000 4000}]
lassign [dict get $periods $mode] core_period lane_period
set lines {}
lappend lines "create_clock -name core_clk -period $core_period \[get_ports core_clk\]"
lappend lines "foreach lane {0 1 2 3} {"
lappend lines "  create_clock -name lane\${lane}_clk -period $lane_period \[get_ports lane\${lane}_clk\]"
lappend lines "}"
lappend lines "set_clock_uncertainty -setup 28 \[get_clocks core_clk\]"
lappend lines "set_clock_uncertainty -setup 150 \[get_clocks lane*_clk\]"
lappend lines "set_clock_uncertainty -hold 8 \[all_clocks\]"
lappend lines "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]"
lappend lines "set_load 10 \[all_outputs\]"
if {$mode eq "func"} {
  lappend lines "# Functional operation holds the scan enable low."
  lappend lines "set_case_analysis 0 \[get_ports scan_en\]"
}

proc budget {clock ports input output} {
  set lines {}
  if {$input ne ""} {
    lappend lines "set_input_delay -clock $clock -max $input \[get_ports {$ports}\]"
    lappend lines "set_input_delay -clock $clock -min 0 \[get_ports {$ports}\]"
  }
  if {$output ne ""} {
    lappend lines "set_output_delay -clock $clock -max $output \[get_ports {$ports}\]"
    lappend lines "set_output_delay -clock $clock -min 0 \[get_ports {$ports}\]"
  }
  return $lines
}
lappend lines {*}[budget core_clk rb_ready 424 ""]
lappend lines {*}[budget core_clk {rb_data* rb_valid} "" 424]
lappend lines {*}[budget core_clk dac_frame 612 ""]
lappend lines {*}[budget core_clk {dac_i* dac_q* dac_channel* dac_valid} "" 612]
foreach lane {0 1 2 3} {
  lappend lines {*}[budget lane${lane}_clk "lane${lane}_data* lane${lane}_valid" 2000 ""]
}
if {$mode eq "shift"} {
  foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk} {
    lappend lines "set_input_delay -clock $clock -max 400 -add_delay \[get_ports scan_en\]"
    lappend lines "set_input_delay -clock $clock -min 0 -add_delay \[get_ports scan_en\]"
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 4 ? "lane${chain}_clk" : "core_clk"}]
  lappend lines {*}[budget $clock "scan_in\[$chain\]" 400 ""]
  lappend lines {*}[budget $clock "scan_out\[$chain\]" "" 400]
}
lappend lines "# The resets are asynchronous and released through the block's own"
lappend lines "# synchronizers, so the wire to them is bounded instead of timed."
lappend lines "set_input_delay -clock core_clk 0 \[get_ports core_rst_n\]"
lappend lines "foreach lane {0 1 2 3} {"
lappend lines "  set_input_delay -clock lane\${lane}_clk 0 \[get_ports lane\${lane}_rst_n\]"
lappend lines "}"
lappend lines "set_max_delay -ignore_clock_latency 700 -from \[get_ports {core_rst_n lane*_rst_n}\]"
lappend lines "# Reset removal is left to the synchronizers."
lappend lines "set_false_path -hold -from \[get_ports {core_rst_n lane*_rst_n}\]"
set top_sdc $work_dir/${design}_top_${mode}_$corner.sdc
set handle [open $top_sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $top_sdc

# SETUP CHECK
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
  foreach line [split $setup_text \n] {
    lappend failures "check_setup: $line"
  }
}

# PORTS
# Every port is a clock, held by case analysis, or on a constrained path
# through the model at both setup and hold.
set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
set worst [dict create]
foreach pin [get_pins u_$design/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in $supplies} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set port [expr {$net eq "" ? "" : [get_ports -quiet [get_full_name $net]]}]
  if {$port eq ""} {
    lappend failures "port of u_$design/$name: not connected"
    continue
  }
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports || ($mode eq "func" && $port_name eq "scan_en")} {
    continue
  }
  set group [regsub {\[[0-9]+\]$} $port_name {}]
  regsub {^lane[0-3]_} $group {lane*_} group
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    }
    if {$path eq "" || [get_property $path slack] eq "INF"} {
      if {!($delay eq "min" && [string match *rst_n $port_name])} {
        lappend failures "port $port_name: no constrained $delay path"
      }
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $group $delay] || $slack < [dict get $worst $group $delay]} {
      dict set worst $group $delay $slack
    }
  }
}

# SCAN ENABLE
# In shift the enable is timed against every shift clock at setup and hold.
if {$mode eq "shift"} {
  foreach delay {max min} {
    set captured {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $path slack] ne "INF"} {
        lappend captured [get_full_name [get_property $path endpoint_clock]]
      }
    }
    foreach clock $clock_ports {
      if {$clock ni $captured} {
        lappend failures "port scan_en: no constrained $delay path to $clock"
      }
    }
  }
}

# REPORT
puts [format "%-14s %10s %10s" "port group" "setup ps" "hold ps"]
foreach group [lsort [dict keys $worst]] {
  set values {}
  foreach delay {max min} {
    lappend values [expr {[dict exists $worst $group $delay] ? [format %.1f [dict get $worst $group $delay]] : "-"}]
    if {[dict exists $worst $group $delay] && [dict get $worst $group $delay] < 0} {
      lappend failures "ports $group: $delay slack [format %.1f [dict get $worst $group $delay]] ps"
    }
  }
  puts [format "%-14s %10s %10s" $group {*}$values]
}
foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_views $mode $corner: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
if {[llength $failures]} {
  exit 1
}
