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

# the spares as placement makes them, then one grid group removed, one moved
# 18 um east, the correction receiver's group moved 40 um west, one spare flop
# made dont_touch, one gate made free, one input left open, one supply pin
# cut, one multiplexer taken from a group and one spare outside any group
source [file dirname [info script]]/../../flow/spares.tcl
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_c2r1_* $name] || $name eq "spare_c3r0_mux_2"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  } elseif {[string match spare_c4r2_* $name] || [string match spare_corr_rx_* $name]} {
    lassign [$inst getLocation] x y
    set shift [ord::microns_to_dbu [expr {[string match spare_c4r2_* $name] ? 18.0 : -40.0}]]
    $inst setLocation [expr {$x + $shift}] $y
  }
}
odb::dbNet_destroy [$block findNet spare_c2r1_low]
[$block findInst spare_c0r0_flop_0] setDoNotTouch 1
[$block findInst spare_c0r0_nand_0] setDoNotTouch 0
set extra [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] spare_extra]
$extra setLocation [ord::microns_to_dbu 60.0] [ord::microns_to_dbu 60.0]
$extra setPlacementStatus PLACED
foreach {name pin} {spare_c0r1_inv_0 A spare_c1r0_xor_0 VDD} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] disconnect
  $inst setDoNotTouch 1
}

# the keep-out's placement blockage and routing blockages one row short of a
# third of the die height on its west and north faces
set row [ord::microns_to_dbu 0.27]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set short [list [expr {[$box xMin] + $row}] [$box yMin] [$box xMax] [expr {[$box yMax] - $row}]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$short
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set layer [$box getTechLayer]
    set short [list [expr {[$box xMin] + $row}] [$box yMin] [$box xMax] [expr {[$box yMax] - $row}]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$short
  }
}

write_db $::env(FLOW_BUILD)/cases/floorplan_bad.odb
