# Moves the shift enable of one band 0 flop from its controller to the scan_en port, as the flow did before
# the controllers drove SE.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_dac.u_band0.* [$inst getName]]} {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $scan_enable
    puts "fault: SE of [$inst getName] moved to scan_en"
    return
  }
}
error "no scan flop in u_dac.u_band0"
