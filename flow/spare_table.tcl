source flow/setup.tcl

# Every spare cell of the final database with its master, place and the net
# that ties its inputs, for metal-only changes at the top.
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    error "spare_table: $name is not marked do not touch"
  }
  set box [$inst getBBox]
  set tie ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set tie [$net getName]
    }
  }
  if {$tie eq ""} {
    error "spare_table: $name has no signal net"
  }
  regexp {^spare_([0-9]+)_} $name -> cluster
  lappend rows [list $cluster $name [[$inst getMaster] getName] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient] $tie]
}
if {[llength $rows] == 0} {
  error "spare_table: no spare cells in $build_dir/6_final.odb"
}

set handle [open $::env(OUTPUT) w]
puts $handle "cluster\tinstance\tmaster\tx_um\ty_um\torientation\tnet"
foreach row [lsort -integer -index 0 $rows] {
  puts $handle [join $row \t]
}
close $handle
puts "spare_table: [llength $rows] spare cells"
