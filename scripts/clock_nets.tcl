source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(CLOCK_NETS_DB)
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/clock_nets.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_NETS_SPEF)] && $::env(CLOCK_NETS_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_NETS_SPEF)
  }
  set title "extracted, [file tail $::env(CLOCK_NETS_SPEF)]"
} else {
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set title "placement estimates"
}
set channel [open $::env(CLOCK_NETS_REPORT) w]
clock_net_table $channel "[file tail $::env(CLOCK_NETS_DB)], $title"
close $channel
