source flow/setup.tcl
source flow/scan.tcl
set_thread_count $threads

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries {ss}
read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The swap comes first so that the outline counts the scan flops.
swap_scan_flops

# OUTLINE
# The core size comes from the setup, and the report gives the utilization
# that it yields.
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACROS
# Each channel's two 256x64 banks face each other across a logic channel,
# bank 0 mirrored so that its pins face east. Neighbouring pairs stand back
# to back, two pairs flush with the north edge and two with the south edge.
# The four 64x64 macros stand east of the banks, mirrored so that their pins
# face the engine, in two stacks flush with the north and south edges.
set ingress_width 22.0
set channel_width 12.0
set halo 1.08

set ram_master [$db findMaster fakeram_256x64]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set file_master [$db findMaster fakeregfile_64x64]
set file_width [expr {double([$file_master getWidth]) / $dbu}]
set file_height [expr {double([$file_master getHeight]) / $dbu}]
set pair_width [expr {2 * $ram_width + $channel_width}]

# place_macro puts the M4 pins on their tracks, which keeps every macro on a
# 0.048 um grid in y. Rounding towards the middle keeps them in the core.
set track_grid 0.048
proc below {y} {
  global track_grid
  return [expr {floor($y / $track_grid + 1e-6) * $track_grid}]
}
proc above {y} {
  global track_grid
  return [expr {ceil($y / $track_grid - 1e-6) * $track_grid}]
}

set rams {}
set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend rams [$inst getName]
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend files [$inst getName]
  }
}
if {[llength $rams] != 8 || [llength $files] != 4} {
  error "floorplan: expected 8 fakeram_256x64 and 4 fakeregfile_64x64, found [llength $rams] and [llength $files]"
}

foreach name [lsort $rams] {
  if {![regexp {u_buf(\d)\.u_bank(\d)} $name -> channel bank]} {
    error "floorplan: $name is not a channel buffer bank"
  }
  set x [expr {$core_left + $ingress_width + ($channel % 2) * $pair_width}]
  if {$bank == 1} {
    set x [expr {$x + $ram_width + $channel_width}]
  }
  set y [expr {$channel < 2 ? [below [expr {$core_top - $ram_height}]] : [above $core_bottom]}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$bank == 0 ? "MY" : "R0"}]
}

set column_x [expr {$core_left + $ingress_width + 2 * $pair_width}]
set north [below [expr {$core_top - $file_height}]]
set south [above $core_bottom]
set slots [list $north [below [expr {$north - $file_height}]] [above [expr {$south + $file_height}]] $south]
foreach name [lsort $files] y $slots {
  place_macro -macro_name $name -location [list $column_x $y] -orientation MY
}

# Global placement keeps each logic channel half empty, which leaves room
# for the channel's registers and the hold buffers that the macro inputs
# need after the clock tree.
for {set pair 0} {$pair < 2} {incr pair} {
  set x [expr {$core_left + $ingress_width + $pair * $pair_width + $ram_width + $halo}]
  set channel_right [expr {$x + $channel_width - 2 * $halo}]
  create_blockage -region [list $x [expr {$core_top - $ram_height}] $channel_right $core_top] -max_density 50
  create_blockage -region [list $x $core_bottom $channel_right [expr {$core_bottom + $ram_height}]] -max_density 50
}

# PINS
# Pins sit on the routing tracks of M4 (west and east) and M5 (south).
set track_offset 0.012
set track_pitch 0.048
set pin_pitch 0.48

proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

# Places a column of pins from top to bottom, centred on a height.
proc place_pin_column {names x layer center} {
  global pin_pitch
  set y [expr {$center + ([llength $names] - 1) * $pin_pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $y]] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge, in five bands from north to south: lane 0, lane 1, read-back,
# lane 2, lane 3.
set band 0
foreach group {lane0 lane1 rb lane2 lane3} {
  if {$group eq "rb"} {
    set names [concat rb_valid rb_ready [bus rb_data 32]]
  } else {
    set names [concat ${group}_clk ${group}_rst_n ${group}_valid [bus ${group}_data 32]]
  }
  set center [expr {$die_height * (1.0 - ($band + 0.5) / 5)}]
  place_pin_column $names 0 M4 $center
  incr band
}

# East edge, with the clock in the middle of the converter bus.
set names [concat [bus dac_i 16] [bus dac_channel 2] dac_valid core_clk core_rst_n dac_frame [bus dac_q 16]]
place_pin_column $names $die_width M4 [expr {$die_height / 2}]

# South edge. The buffer pairs and the 64x64 column stand flush with it, so
# the scan pins go only where rows reach the edge. The lane chains start and
# end under the ingress strip and the core chains east of the column, each
# under its own slice. scan_en sits in the middle of the east part.
set chain_gap 1.0
set east_left [expr {$column_x + $file_width + $halo}]
set slice_width [expr {($core_right - $east_left) / ($scan_chains - $lane_chains)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $lane_chains} {
    set slot_width [expr {$ingress_width / $lane_chains}]
    set left [expr {$core_left + $chain * $slot_width}]
  } else {
    set slot_width $slice_width
    set left [expr {$east_left + ($chain - $lane_chains) * $slice_width}]
  }
  set in_x [on_track [expr {$left + $chain_gap}]]
  set out_x [on_track [expr {$left + $slot_width - $chain_gap}]]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list $in_x 0] -pin_size {0.024 0.2} -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list $out_x 0] -pin_size {0.024 0.2} -force_to_die_boundary
}
set enable_x [on_track [expr {$east_left + ($core_right - $east_left) / 2 + $slice_width / 2}]]
place_pin -pin_name scan_en -layer M5 -location [list $enable_x 0] -pin_size {0.024 0.2} -force_to_die_boundary

# TAPS
# The row halo is the keep-out on every macro face.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, and a mesh on M7 to M9 whose M9
# straps are the block's supply pins. Each bump feeds one point on the M9
# strap of its net nearest its centre, so most of the drop is the spreading
# through M8 and M9 (0.4 ohm a square) around that point. Those two layers
# therefore carry straps of the widest legal width at their wide-metal
# spacing, and M7 has a strap pair every 5.4 um.
set mesh_pitch 6.4
set mesh_width 2.0
set mesh_spacing 1.2
set mesh_offset 1.0
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 to M7 and from M8 to M9 need a wider cut pitch than pdngen
# gives, or the deck's via spacing and the GDS wires fail.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The SRAM supply pins are M4 bars, which the M5 straps pick up. A 64x64
# macro draws about 7 mW through 8 x 28 um, so its straps stand twice as
# close as the core's.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BUMP FEED POINTS
# One point a bump on the nearest M9 strap of its net, for power.sources.
set handle [open $build_dir/reports/bumps.txt w]
foreach {bump_x bump_y net_name} {
  25 25 VDD 75 25 VSS 125 25 VDD 175 25 VSS 225 25 VDD
  25 75 VSS 75 75 VDD 125 75 VSS 175 75 VDD 225 75 VSS
  25 125 VDD 75 125 VSS 125 125 VDD 175 125 VSS 225 125 VDD
} {
  set best {}
  foreach swire [[$block findNet $net_name] getSWires] {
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
  puts $handle [format "%s %.3f %.3f" $net_name $best $bump_y]
}
close $handle

# REPORT
set handle [open $build_dir/reports/floorplan.txt w]
puts $handle [format "cell area      %.1f um2" $cell_area]
puts $handle [format "macro area     %.1f um2" $macro_area]
puts $handle [format "core           %.3f x %.3f um" $core_width $core_height]
puts $handle [format "die            %.3f x %.3f um" $die_width $die_height]
puts $handle [format "utilization    %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

write_db $build_dir/2_floorplan.odb
