# Ties the stopped-flag input of both shift enable gates to scan_mode, so SE rises with scan_en while the
# functional clocks still run.
set block [ord::get_db_block]

foreach unit {dac adc} {
  set gate [$block findInst u_occ_$unit.u_shift_and]
  if {$gate eq "NULL"} {
    error "no shift enable gate u_occ_$unit.u_shift_and"
  }
  set mode_net [[$gate findITerm A] getNet]
  set stopped [$gate findITerm C]
  $stopped disconnect
  $stopped connect $mode_net
  puts "fault: C of u_occ_$unit.u_shift_and moved to [$mode_net getName]"
}
