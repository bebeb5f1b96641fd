read_db $::env(FLOW_BUILD)/5_1_global.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# a buffer inside the keep-out
set keepout_x [expr {[$die xMax] - [$die dy] / 6}]
set keepout_y [expr {[$die yMin] + [$die dy] / 6}]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
    $inst setLocation $keepout_x $keepout_y
    break
  }
}

# the second capture memory turned upside down
foreach inst [$block getInsts] {
  if {[string match u_cap_ram1?u_mem [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# a loopback bit moved to the north edge
set bterm [$block findBTerm "adc_data\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 200}] [expr {[$die xMax] / 2 + 24}] [$die yMax]
$bpin setPlacementStatus FIRM

# chain 3 cut after its scan input
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# every second logic cell swapped to its SLVT twin, which puts the share over 35%
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t)_[LR]$} $name -> base] && ![string match TAPCELL* $name] && [incr count] % 2 == 0} {
    set twin [$db findMaster ${base}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

write_db $::env(FLOW_BUILD)/cases/floorplan_bad.odb
