source flow/settings.tcl
read_db $::env(EXTRACT_DB)

# The platform's rules have one corner, which serves both timing corners. Extraction drops the router's patches
# from the database in memory, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
