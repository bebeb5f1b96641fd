read_db $::env(HANDOFF_DB)
write_verilog $::env(SCAN_NETLIST)
