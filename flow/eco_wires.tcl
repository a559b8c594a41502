# Every signal net with two or more pins has a wire after the ECO round's
# detailed route. The router reports no violation for a net it was never
# given, so the round checks this itself. Sourced by flow/eco_patch.tcl, or
# run alone on a database: DB=FILE openroad -exit flow/eco_wires.tcl
proc eco_unwired_nets {block} {
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  return $unwired
}

if {[info exists ::env(DB)] && ![info exists ::eco_wires_sourced]} {
  read_db $::env(DB)
  set unwired [eco_unwired_nets [ord::get_db_block]]
  if {[llength $unwired]} {
    puts "eco_wires: FAIL [llength $unwired] nets without wires: [lrange $unwired 0 9]"
    exit 1
  }
  puts "eco_wires: PASS"
}
