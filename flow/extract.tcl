# Parasitic extraction of a routed database
# Extraction drops the router's patches from the database, so it runs in a session of its own that saves nothing.
source flow/setup.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
