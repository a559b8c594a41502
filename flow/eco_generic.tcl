source flow/setup.tcl
yosys -import

set rtl_files $::env(RTL_FILES)

# LIBRARIES
foreach file [concat [dict get $corner_libs SS] $macro_libs] {
  read_liberty -lib $file
}

# READ AND ELABORATE
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -booth -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

write_json $build_dir/generic.json
