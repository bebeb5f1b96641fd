# Detailed route on M2 to M7 from the global route's guides.
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
# M2 to M7 for signals, M4 to M7 for clocks
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

if {![grt::have_routes]} {
  error "$::env(FLOW_INPUT) holds no global route"
}

# The port nets of the clock trunks run about 3 um to their first trunk
# buffer. They go back to the default rule here, because the trunk rule's
# 64 nm wire onto a 32 nm pin left rectangle-only markers at the dac_clk and
# scan_clk pins that no iteration removed (run r3).
foreach port {dac_clk adc_clk scan_clk} {
  [[$block findBTerm $port] getNet] setNonDefaultRule NULL
}
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(FLOW_BUILD)/logs/route_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
# Saved at once, so that a failure below loses no routing.
write_db $::env(FLOW_BUILD)/8_route.partial.odb
check_antennas -report_file $reports/route_antennas.txt

# Every signal net must be routed.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wire, first [lindex $unrouted 0]"
}
global_connect
write_db $::env(FLOW_BUILD)/8_route.odb
file delete $::env(FLOW_BUILD)/8_route.partial.odb
