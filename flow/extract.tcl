# ============================================================================
# extract.tcl : extraction of a routed database for the ECO
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Extraction drops the router's patches from the session's database, so it
# runs in a session of its own and writes no database.
set stage $::env(EXTRACT_STAGE)
read_db $flow_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
