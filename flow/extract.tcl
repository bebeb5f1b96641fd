# Parasitics of a routed database from the platform's extraction rules, in a
# session of its own: extraction drops the router's patches from the database
# in memory, so nothing is written back.
read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$::env(FLOW_SPEF)
