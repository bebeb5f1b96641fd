source [file dirname [info script]]/timing_libraries.tcl
read_verilog $::env(TIMING_NETLIST)
link_design varazze_awg
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)
puts [format "worst setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

set ports [open $::env(TIMING_PORTS) w]
foreach port [get_ports *] {
  puts $ports [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $ports
