source flow/setup.tcl
set_thread_count $threads

# CORNER names the one corner of this session (SS or FF). With several
# corners loaded, the fast view took the slow clock-to-output, so each view
# is written in a session of its own.
set corner $::env(CORNER)

# DESIGN
read_db $build_dir/6_final.odb
read_libraries [list [string tolower $corner]]
set ::clock_tree_built 1
read_sdc constraints/duc_func.sdc
set_parasitic_model
read_spef $build_dir/6_final_$corner.spef

# The SDC's port drivers would count into every arc of the model, so the
# ports are driven ideally here. The top adds its own drivers.
set_drive 0 [all_inputs]

# VIEWS
write_timing_model -library_name duc_$corner -cell_name duc $build_dir/duc_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/duc.lef
}
