source [file dirname [info script]]/open.tcl

# spare cells, before legalization
source [file dirname [info script]]/spares.tcl

# Every switching port gets a buffer of its own.
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_BUILD)/5_place.odb
