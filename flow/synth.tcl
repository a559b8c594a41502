source flow/setup.tcl
yosys -import

set rtl_files $::env(RTL_FILES)
set period_ps 941
set ss_libs [dict get $corner_libs SS]

# LIBRARIES
foreach file [concat $ss_libs $macro_libs] {
  read_liberty -lib $file
}

# READ AND ELABORATE
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders stay generic so that ABC maps them for delay.
synth -top $design -flatten -booth -noabc
opt -purge

# Flops are named after their registers so that the SDC queries, the scan
# script and the equivalence proof find them.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_buffer"
puts $handle "set_load 3.9"
close $handle

# ABC maps to LVT alone. Given RVT as well, it took RVT for most cells,
# and given SLVT, a third of them. Timing repair adds SLVT where paths need it.
set liberty_args {}
foreach file $ss_libs {
  if {[string match *_LVT_* $file]} {
    lappend liberty_args -liberty $file
  }
}
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -D $period_ps -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y

# REPORTS
check -assert -mapped
set area_args {}
foreach file [concat $ss_libs $macro_libs] {
  lappend area_args -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$area_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
