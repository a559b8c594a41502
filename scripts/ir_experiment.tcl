# Usage: DB=routed.odb POWER=instances.tsv NET=VDD|VSS OUT=stem [GRID=keep|rebuild]
#        [MESH_PITCH= MESH_WIDTH= MESH_SPACING= MESH_OFFSET= M7_PITCH= SRAM_M5_PITCH=]
#        [IDEAL="M8 M9"] openroad -exit -no_init scripts/ir_experiment.tcl
# Static drop of one supply net of a routed database, with the grid as built
# or rebuilt with other straps, fed at one point a bump. POWER is a signoff
# run's power/instances.tsv. Used to choose the grid; signoff's ir check
# judges the built one.

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set halo 1.08

# GRID
if {[setting GRID keep] eq "rebuild"} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  set mesh_width [setting MESH_WIDTH 2.0]
  set mesh_spacing [setting MESH_SPACING 1.2]
  set mesh_pitch [setting MESH_PITCH 6.4]
  set mesh_offset [setting MESH_OFFSET 1.0]
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name core -pins M9 -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch [setting M7_PITCH 5.4] -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [setting SRAM_M5_PITCH 1.35] -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
  pdngen
}

# RESISTANCE
# Ohms a square and a cut, from the kit's extraction rules, with M8 and M9
# as thin as M7.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach layer [setting IDEAL {}] {
  [$tech findLayer $layer] setResistance 0.001
}

# POWER
# Each macro adds the power that the specification gives it.
set macro_watts {fakeram_256x64 0.0015 fakeregfile_64x64 0.0010}
set power [dict create]
set handle [open $::env(POWER)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  if {[dict exists $macro_watts $master]} {
    set total [expr {$total + [dict get $macro_watts $master]}]
  }
  dict set power $name $total
}
close $handle
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
  }
}

# FEED POINTS
# One 1.6 um square a bump, on the M9 strap of its net nearest the bump's
# centre. The strap pins become plain wires.
set net_name $::env(NET)
set net [$block findNet $net_name]
set points {}
foreach {bump_x bump_y bump_net} {
  25 25 VDD 75 25 VSS 125 25 VDD 175 25 VSS 225 25 VDD
  25 75 VSS 75 75 VDD 125 75 VSS 175 75 VDD 225 75 VSS
  25 125 VDD 75 125 VSS 125 125 VDD 175 125 VSS 225 125 VDD
} {
  if {$bump_net ne $net_name} {
    continue
  }
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box yMin] > $bump_y * $dbu || [$box yMax] < $bump_y * $dbu} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$best eq {} || abs($centre - $bump_x) < abs($best - $bump_x)} {
        set best $centre
      }
    }
  }
  if {$best eq {}} {
    error "ir_experiment: no M9 strap of $net_name under the bump at ($bump_x, $bump_y)"
  }
  lappend points [list $best $bump_y]
}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net feed]
}
set bpin [odb::dbBPin_create $bterm]
foreach point $points {
  set x [expr {round([lindex $point 0] * $dbu)}]
  set y [expr {round([lindex $point 1] * $dbu)}]
  odb::dbBox_create $bpin [$tech findLayer M9] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
}
$bpin setPlacementStatus FIRM
puts "ir_experiment: $net_name fed at $points"
analyze_power_grid -net $net_name -voltage_file $::env(OUT).voltage.csv
