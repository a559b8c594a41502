source flow/setup.tcl
set_thread_count $threads

# DB names a routed database and SPEF the file to write. Extraction drops
# the router's patches from the loaded database, so nothing is written back.
set db_file $::env(DB)
set spef_file $::env(SPEF)

read_db $db_file
read_libraries {ss}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
