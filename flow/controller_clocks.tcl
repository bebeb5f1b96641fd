# Each clock controller's own registers hang on the end of its trunk, whose
# last buffer stands about 60 um away: at the typical corner their clock slew
# was 100 ps against 60 (sign-off of run r1). They get a buffer among them.
proc buffer_controller_clocks {channel} {
  set block [ord::get_db_block]
  foreach unit {occ_dac occ_adc} {
    if {[$block findInst clock_local_$unit] ne "NULL"} {
      continue
    }
    set loads {}
    set x 0
    set y 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match u_$unit.* [$inst getName]] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
          lappend loads $clock
          lassign [$inst getLocation] inst_x inst_y
          set x [expr {$x + $inst_x}]
          set y [expr {$y + $inst_y}]
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clock_local_$unit]
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_local_${unit}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $loads 0] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    puts $channel "clock_local_$unit drives [llength $loads] registers of u_$unit"
  }
}
