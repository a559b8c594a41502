source flow/setup.tcl

# DESIGN
# DB names the database, by default the placed one.
set db_file $build_dir/3_place.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
if {![file readable $db_file]} {
  error "check_vt: cannot read $db_file"
}
read_db $db_file
set block [ord::get_db_block]

# COUNT
# Macros and the physical cells (taps, fill, decap) are left out, so the
# share is taken over the logic alone.
set counts [dict create L 0 R 0 SL 0]
set unplaced 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

# VERDICT
set slvt_limit 25.0
set failures {}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$unplaced} {
  lappend failures "$unplaced cells are not placed"
}
if {$total == 0} {
  lappend failures "no standard cells in $db_file"
  set share 0.0
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% over %.0f%%" $share $slvt_limit]
  }
}

puts "database $db_file"
puts [format "%-6s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "%-6s %8d %6.1f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-6s %8d" total $total]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: PASS"
