# Mamore-SOVA extraction of a routed database
# The extraction runs in a session of its own that writes no database, so that
# the database that the ECO edits and routes carries no parasitics.
source flow/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
