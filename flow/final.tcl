# The routed database as the sign-off views: database, DEF and netlist.
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
set block [ord::get_db_block]
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v
