# PLATFORM
# LEVEL names the block that the flow builds: duc, or a derivative that
# has a settings file of its own in flow/.
set design duc
if {[info exists ::env(LEVEL)]} {
  set design $::env(LEVEL)
}
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads 8

# The first flavour gives the flops, clock gates, ties and clock buffers.
set flavours {L R SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L
set flop_cells {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}
set scan_cells {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# LIBRARIES
# The macros have a typical view only, which every corner reads. The SDC
# derates it by 10% to cover that.
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

set corner_libs [dict create]
foreach corner {SS FF TT} {
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  dict set corner_libs $corner $files
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# LEFS
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# DONT USE
# The platform bars the sub-unit drive cells. DFFHQx4 has no scan twin.
# Synthesis also leaves out scan flops and clock gates, which come only from
# the scan swap and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5

# CONSTRAINTS
set sdc_file constraints/duc.sdc

# OUTLINE
# The outline of duc was frozen with its RTL, at the size that 54% starting
# utilization and an aspect of 1.5 gave then, so a netlist change no longer
# moves the die.
set core_width 239.382
set core_height 159.570
set core_margin 1.08

proc read_libraries {corners} {
  global corner_libs macro_libs
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [dict get $corner_libs [string toupper $corner]] $macro_libs]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Clock wires are estimated on M5, where the tree is routed.
proc set_parasitic_model {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $clock_wire_layer
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# LEVEL SETTINGS
# A derivative's own settings come last and override the above.
if {[file exists flow/$design.tcl]} {
  source flow/$design.tcl
}
