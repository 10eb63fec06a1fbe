# Extraction in a session of its own: extract_parasitics drops the router's
# patches (minimum area, corner spacing) from the database in memory, so a
# stage that goes on to write the database reads the SPEF from here instead.
source $::env(FLOW_DIR)/load.tcl

read_libraries
read_db $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
