source [file join [file dirname [info script]] common.tcl]

# EXTRACTION
# The database read here is never written back: extraction drops the router's patches from the
# database in hand.
set stage $::env(EXTRACT_STAGE)
set_thread_count $num_threads
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
