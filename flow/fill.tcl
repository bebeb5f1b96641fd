# Fill stage: the routed database with every free site filled.
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
source [file dirname [info script]]/fill_rows.tcl
fill_rows
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/8_fill.odb
