if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(FLOW_BUILD)/5_place.odb
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set tolerance [ord::microns_to_dbu 0.3]
puts "checking $database"

# keep-out
# A square in the south-east corner of the die with a side of a third of its
# height (Requirements, Floorplan). The placement blockage must cover the
# whole square and may exceed it by less than a row, since the flow rounds
# the side up to whole rows. Cells, rows, straps and routing blockages are
# then checked against the blockage; without a covering blockage, against the
# square itself.
set side [expr {int(ceil([$die dy] / 3.0))}]
set required [list [expr {[$die xMax] - $side}] [$die yMin] [$die xMax] [expr {[$die yMin] + $side}]]
set keepout $required
set row_height [ord::microns_to_dbu 0.27]
set blocked 0
set found {}
foreach blockage [$block getBlockages] {
  set blockage_box [box [$blockage getBBox]]
  if {[lindex $blockage_box 2] >= [$core xMax] && [lindex $blockage_box 1] <= [$core yMin]
      && abs([lindex $blockage_box 0] - [lindex $required 0]) <= 2 * $row_height
      && abs([lindex $blockage_box 3] - [lindex $required 3]) <= 2 * $row_height} {
    set found $blockage_box
    if {[lindex $blockage_box 0] <= [lindex $required 0] && [lindex $blockage_box 3] >= [lindex $required 3]
        && [lindex $required 0] - [lindex $blockage_box 0] < $row_height
        && [lindex $blockage_box 3] - [lindex $required 3] < $row_height} {
      set keepout $blockage_box
      set blocked 1
    }
  }
}
if {$found eq {}} {
  result 0 [format "placement blockage over the keep-out, %.3f um side: none found" [um $side]]
} else {
  result $blocked [format "placement blockage covers the keep-out: %.3f um side, west face x = %.3f um, north face y = %.3f um (square %.3f um, west face %.3f um)" \
    [um [expr {[lindex $found 2] - [lindex $found 0]}]] [um [lindex $found 0]] [um [lindex $found 3]] [um $side] [um [lindex $required 0]]]
}
set keepout_left [lindex $keepout 0]
set keepout_top [lindex $keepout 3]

set obstructed {}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[box $obstruction_box] eq $keepout} {
    lappend obstructed [[$obstruction_box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  result [expr {$layer in $obstructed}] "routing blockage on $layer over the keep-out"
}
foreach layer {M6 M7 M8 M9} {
  result [expr {$layer ni $obstructed}] "$layer free to cross the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "no cell in the keep-out [join [lrange $intruders 0 4]]"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlap [box [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
result [expr {$rows_inside == 0}] "no row in the keep-out ($rows_inside)"

# supply
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  set inside {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set via_layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $via_layers {
        dict set layers $layer 1
        if {[regexp {^M[1-7]$} $layer] && [overlap [box $sbox] $keepout]} {
          lappend inside $layer
        }
      }
    }
  }
  result [expr {[llength $inside] == 0}] "$net_name has no rail, strap or via on M1 to M7 in the keep-out [lsort -unique $inside]"
  foreach layer {M1 M2 M5 M6 M8 M9} {
    result [dict exists $layers $layer] "$net_name has shapes on $layer"
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  result [expr {[lsort -unique $pin_layers] eq "M9"}] "$net_name block pins on M9 ([lsort -unique $pin_layers])"
}

# routing layers
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set max_layer [expr {$max_layer eq "NULL" ? "unset" : [$max_layer getName]}]
result [expr {$max_layer eq "M7"}] "signal routing up to M7 ($max_layer)"

# utilization
# Cells with taps, ties, buffers and clock cells, but no fill or decap, and
# the macros, over the core less the keep-out. The outline is sized for 53%
# at the routed design, so the placed design must lie between 45% and 55%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_core [expr {[um [expr {min([lindex $keepout 2], [$core xMax]) - max([lindex $keepout 0], [$core xMin])}]] \
  * [um [expr {min([lindex $keepout 3], [$core yMax]) - max([lindex $keepout 1], [$core yMin])}]]}]
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_core}]
set utilization [expr {100 * ($cell_area + $macro_area) / $free}]
result [expr {$utilization >= 45 && $utilization <= 55}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  $utilization $cell_area $macro_area $free]

# SLVT share
# Standard cells other than taps, fill and decap; at most 35% may be SLVT.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$cells > 0 && $slvt_share <= 35}] [format "SLVT share %.1f%% (%d of %d cells, limit 35%%)" $slvt_share $slvt $cells]

set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 1.6) < 0.01}] [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# macros
proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_mem" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set macros {}
foreach wrapper {u_seg_ram0 u_seg_ram1 u_plan_ram u_seq_ram u_cap_ram0 u_cap_ram1} {
  set inst [macro $wrapper]
  result [expr {$inst ne ""}] "$wrapper has its macro"
  if {$inst ne ""} {
    dict set macros $wrapper $inst
  }
}
if {[dict size $macros] != 6} {
  error "macros missing, $failures checks failed"
}
dict for {wrapper inst} $macros {
  set macro_box [box [$inst getBBox]]
  result [expr {[$inst isFixed] && [lindex $macro_box 0] >= [$core xMin] && [lindex $macro_box 1] >= [$core yMin] \
    && [lindex $macro_box 2] <= [$core xMax] && [lindex $macro_box 3] <= [$core yMax]}] "$wrapper fixed inside the core"
  result [expr {[$core yMax] - [lindex $macro_box 3] <= $tolerance}] "$wrapper flush with the north edge"
  result [expr {![overlap $macro_box $keepout]}] "$wrapper outside the keep-out"
  foreach {other other_inst} $macros {
    if {$other ne $wrapper && [overlap $macro_box [box [$other_inst getBBox]]]} {
      result 0 "$wrapper overlaps $other"
    }
  }

  # The pins are on the west edge, or the east edge when mirrored. Nothing
  # may stand within 5 um in front of them.
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY}}] "$wrapper orientation $orient"
  set reach [ord::microns_to_dbu 5.0]
  if {$orient eq "MY"} {
    set front [list [lindex $macro_box 2] [lindex $macro_box 1] [expr {[lindex $macro_box 2] + $reach}] [lindex $macro_box 3]]
  } else {
    set front [list [expr {[lindex $macro_box 0] - $reach}] [lindex $macro_box 1] [lindex $macro_box 0] [lindex $macro_box 3]]
  }
  set clear [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax] && ![overlap $front $keepout]}]
  foreach {other other_inst} $macros {
    if {$other ne $wrapper && [overlap $front [box [$other_inst getBBox]]]} {
      set clear 0
    }
  }
  result $clear "$wrapper pins face free core"
}

set seg0 [box [[dict get $macros u_seg_ram0] getBBox]]
set seg1 [box [[dict get $macros u_seg_ram1] getBBox]]
set plan [box [[dict get $macros u_plan_ram] getBBox]]
set seq [box [[dict get $macros u_seq_ram] getBBox]]
result [expr {[[dict get $macros u_seg_ram0] getOrient] eq "MY" && abs([lindex $seg0 0] - [$core xMin]) <= $tolerance}] \
  "u_seg_ram0 flush with the west edge, pins east"
result [expr {[[dict get $macros u_seg_ram1] getOrient] eq "R0" && abs([lindex $seg1 2] - $keepout_left) <= $tolerance}] \
  "u_seg_ram1 just west of the strip above the keep-out, pins west"
set faces_middle [expr {([lindex $seg0 2] + [lindex $seg1 0]) / 2}]
set column [expr {(min([lindex $plan 0], [lindex $seq 0]) + max([lindex $plan 2], [lindex $seq 2])) / 2}]
result [expr {abs($column - $faces_middle) <= [ord::microns_to_dbu 1.0]}] \
  [format "centre column at %.2f um, midway between the segment memories' pin faces at %.2f um" [um $column] [um $faces_middle]]
foreach wrapper {u_cap_ram0 u_cap_ram1} {
  set cap [box [[dict get $macros $wrapper] getBBox]]
  result [expr {[lindex $cap 0] >= $keepout_left && [lindex $cap 1] >= $keepout_top}] "$wrapper in the strip above the keep-out"
}

# pins
proc pin_boxes {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set boxes {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend boxes [list {*}[box $pin_box] [[$pin_box getTechLayer] getName]]
      }
    }
  }
  return $boxes
}

proc side {pin_box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $pin_box x1 y1 x2 y2
  if {$y2 == [$die yMax]} {
    return north
  } elseif {$y1 == [$die yMin]} {
    return south
  } elseif {$x2 == [$die xMax]} {
    return east
  } elseif {$x1 == [$die xMin]} {
    return west
  }
  return inside
}

set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes [pin_boxes $name]
  if {[llength $boxes] != 1} {
    result 0 "$name has one pin ([llength $boxes])"
    continue
  }
  set pin_box [lindex $boxes 0]
  set layer [lindex $pin_box 4]
  if {$layer ni {M4 M5 M6 M7}} {
    result 0 "$name on $layer"
  }
  dict set edges $name [list [side $pin_box] [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}] \
    [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2}] $layer]
}

proc pins_matching {pattern} {
  global edges
  return [lsort [dict keys $edges $pattern]]
}

proc all_on {pattern side} {
  global edges
  set wrong {}
  foreach name [pins_matching $pattern] {
    if {[lindex [dict get $edges $name] 0] ne $side} {
      lappend wrong $name
    }
  }
  result [expr {[llength [pins_matching $pattern]] > 0 && [llength $wrong] == 0}] "$pattern on the $side edge [join [lrange $wrong 0 3]]"
}

proc span {pattern index} {
  global edges
  set values [lmap name [pins_matching $pattern] {lindex [dict get $edges $name] $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

all_on dac0_* south
all_on dac1_* south
lassign [span dac0_* 1] band0_west band0_east
lassign [span dac1_* 1] band1_west band1_east
result [expr {$band0_east < $band1_west && $band1_east < $keepout_left}] "DAC pins in band order west of the keep-out"
all_on adc_data* east
all_on adc_clk east
result [expr {[lindex [span adc_data* 2] 0] > $keepout_top && [lindex [span adc_clk 2] 0] > $keepout_top}] \
  "loopback pins north of the keep-out"
foreach pattern {apb_* *_rst_n scan_in* scan_out* scan_en scan_mode scan_clk} {
  all_on $pattern north
}

lassign [dict get $edges dac_clk] dac_clk_side dac_clk_x dac_clk_y dac_clk_layer
set dac_clk_box [lindex [pin_boxes dac_clk] 0]
result [expr {$dac_clk_layer eq "M6" && [lindex $dac_clk_box 0] <= $keepout_left + $tolerance \
  && [lindex $dac_clk_box 2] >= $keepout_left - $tolerance \
  && abs($dac_clk_y - ([lindex $keepout 1] + $keepout_top) / 2) <= [ord::microns_to_dbu 1.0]}] \
  [format "dac_clk on M6 at the keep-out's west face, mid-height (%.2f, %.2f um on %s)" [um $dac_clk_x] [um $dac_clk_y] $dac_clk_layer]

set crowding {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $dac_clk_layer} {
        set near [list [expr {[lindex $dac_clk_box 0] - $tolerance}] [expr {[lindex $dac_clk_box 1] - $tolerance}] \
          [expr {[lindex $dac_clk_box 2] + $tolerance}] [expr {[lindex $dac_clk_box 3] + $tolerance}]]
        if {[overlap [box $sbox] $near]} {
          lappend crowding $net_name
        }
      }
    }
  }
}
result [expr {[llength $crowding] == 0}] "no supply strap within 0.3 um of dac_clk [lsort -unique $crowding]"

set controller {}
foreach inst [$block getInsts] {
  if {[regexp {^u_occ_dac[./]} [$inst getName]] && [$inst isPlaced]} {
    lappend controller [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  }
}
if {[llength $controller] > 0} {
  set controller_x [expr {[tcl::mathop::+ {*}$controller] / [llength $controller]}]
  set scan_clk_x [lindex [dict get $edges scan_clk] 1]
  result [expr {abs($scan_clk_x - $controller_x) <= [ord::microns_to_dbu 5.0]}] \
    [format "scan_clk at x = %.2f um above the dac_clk controller at %.2f um" [um $scan_clk_x] [um $controller_x]]
} else {
  result 0 "dac_clk controller placed"
}

# spare cells
# The grid divides the core into 8 by 5 equal cells, with a group at the
# centre of each cell whose centre lies 3 um clear of the macros' 2 um halos,
# the blockages and the core edge. Spares are made before legalization, so a
# legalized database must have them, while global placement has none yet.
set spare_set {INVx1 6 NAND2x1 5 NOR2x1 5 XOR2x2 3 AOI21x1 2 OAI21x1 2 AO22x1 3 BUFx2 2 SDFHx1 4 TIELOx1 1}
set spare_named {
  dac_out  {^u_dac\.u_band[01]\.u_output\.dac_}
  apb_regs {^u_apb\.}
  corr_rx  {^u_dac\.u_corr_rx\.}
}
set spare_columns 8
set spare_rows 5
set spare_tolerance [ord::microns_to_dbu 3.0]
set spare_reach [ord::microns_to_dbu 10.0]
set spare_spread [ord::microns_to_dbu 8.0]

set groups [dict create]
set strays {}
set site_width [ord::microns_to_dbu 0.054]
set sampled 0
set on_sites 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[regexp {^spare_(c[0-9]+r[0-9]+|dac_out|apb_regs|corr_rx)_} $name -> group]} {
      dict lappend groups $group $inst
    } else {
      lappend strays $name
    }
  }
  if {$sampled < 5000 && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    incr sampled
    if {($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0} {
      incr on_sites
    }
  }
}
set legalized [expr {$sampled > 0 && $on_sites > 0.99 * $sampled}]

if {[dict size $groups] == 0 && [llength $strays] == 0 && !$legalized} {
  puts [format "note  spare cells not checked: none made yet, and only %d of %d sampled cells stand on sites (global placement)" \
    $on_sites $sampled]
} else {
  result [expr {[llength $strays] == 0}] "every spare cell in a known group [lrange $strays 0 4]"

  proc spare_centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set inst_box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$inst_box xMin] + [$inst_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$inst_box yMin] + [$inst_box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }

  # obstacles as the grid sees them
  set spare_obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set widen [expr {[ord::microns_to_dbu 2.0] + $spare_tolerance}]
      lassign [box [$inst getBBox]] x1 y1 x2 y2
      lappend spare_obstacles [list [expr {$x1 - $widen}] [expr {$y1 - $widen}] [expr {$x2 + $widen}] [expr {$y2 + $widen}]]
    }
  }
  foreach blockage [$block getBlockages] {
    lassign [box [$blockage getBBox]] x1 y1 x2 y2
    lappend spare_obstacles [list [expr {$x1 - $spare_tolerance}] [expr {$y1 - $spare_tolerance}] \
      [expr {$x2 + $spare_tolerance}] [expr {$y2 + $spare_tolerance}]]
  }

  # set of each group
  set total 0
  set used 0
  set loose 0
  set touched_flops 0
  set free_logic 0
  set unpowered 0
  dict for {group insts} $groups {
    set counts [dict create]
    foreach inst $insts {
      regexp {^([A-Za-z0-9]+)_ASAP7} [[$inst getMaster] getName] -> cell
      dict incr counts $cell
      set sequential [[$inst getMaster] isSequential]
      if {$sequential && [$inst isDoNotTouch]} {
        incr touched_flops
      } elseif {!$sequential && ![$inst isDoNotTouch]} {
        incr free_logic
      }

      # A spare counts as used once an output drives a net. An unused one
      # has every input on a TIELO, the flops' clock pins too.
      set driving 0
      set tied 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getSigType] ne $type)} {
          incr unpowered
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set driving 1
        }
        if {[$iterm isInputSignal]} {
          set low 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
                set low 1
              }
            }
          }
          set tied [expr {$tied && $low}]
        }
      }
      if {$driving && ![string match TIE* [[$inst getMaster] getName]]} {
        incr used
      } elseif {!$driving && !$tied} {
        incr loose
      }
    }
    set expected [dict create {*}$spare_set]
    set same [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}]
    lassign [spare_centre $insts] centre_x centre_y
    set spread 0
    foreach inst $insts {
      set inst_box [$inst getBBox]
      set spread [expr {max($spread, abs(([$inst_box xMin] + [$inst_box xMax]) / 2.0 - $centre_x) \
        + abs(([$inst_box yMin] + [$inst_box yMax]) / 2.0 - $centre_y))}]
    }
    result [expr {$same && $spread <= $spare_spread}] [format "spare group %-8s %2d cells within %.1f um of (%.2f, %.2f) um%s" \
      $group [llength $insts] [um [expr {round($spread)}]] [um [expr {round($centre_x)}]] [um [expr {round($centre_y)}]] \
      [expr {$same ? "" : ", set [lsort -stride 2 $counts]"}]]
    incr total [llength $insts]
  }
  result [expr {$touched_flops == 0}] "no spare flop is dont_touch ($touched_flops), so the tree builder passes them"
  result [expr {$free_logic == 0}] "every spare gate and tie cell is dont_touch ($free_logic free)"
  result [expr {$loose == 0}] "every unused spare has its inputs on a TIELO ($loose not, $used in use)"
  result [expr {$unpowered == 0}] "every spare supply pin on its net ($unpowered not), since global_connect skips dont_touch cells"

  # grid
  set pitch_x [expr {[$core dx] / double($spare_columns)}]
  set pitch_y [expr {[$core dy] / double($spare_rows)}]
  set sites 0
  set present {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set group c${column}r${row}
      set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      set free [expr {$x - $spare_tolerance >= [$core xMin] && $x + $spare_tolerance <= [$core xMax] \
        && $y - $spare_tolerance >= [$core yMin] && $y + $spare_tolerance <= [$core yMax]}]
      foreach obstacle $spare_obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set free 0
        }
      }
      if {!$free} {
        if {[dict exists $groups $group]} {
          result 0 "spare group $group on a blocked grid site"
        }
        continue
      }
      incr sites
      if {![dict exists $groups $group]} {
        result 0 [format "spare group %s present at its grid site (%.2f, %.2f) um" $group [um [expr {round($x)}]] [um [expr {round($y)}]]]
        continue
      }
      lassign [spare_centre [dict get $groups $group]] centre_x centre_y
      set offset [expr {hypot($centre_x - $x, $centre_y - $y)}]
      if {$offset > $spare_tolerance} {
        result 0 [format "spare group %s %.2f um from its grid site (%.2f, %.2f) um" $group [um [expr {round($offset)}]] \
          [um [expr {round($x)}]] [um [expr {round($y)}]]]
      }
      dict set present $group [list $column $row $centre_x $centre_y]
    }
  }

  # Neighbours are the next present groups to the east and to the north.
  set widest 0.0
  set widest_pair ""
  set far 0
  dict for {group place} $present {
    lassign $place column row centre_x centre_y
    foreach {neighbour pitch} [list c[expr {$column + 1}]r$row $pitch_x c${column}r[expr {$row + 1}] $pitch_y] {
      if {![dict exists $present $neighbour]} {
        continue
      }
      lassign [dict get $present $neighbour] - - other_x other_y
      set distance [expr {hypot($other_x - $centre_x, $other_y - $centre_y)}]
      if {$distance > $pitch + $spare_tolerance} {
        incr far
      }
      if {$distance - $pitch > $widest} {
        set widest [expr {$distance - $pitch}]
        set widest_pair "$group to $neighbour"
      }
    }
  }
  result [expr {$far == 0 && [dict size $present] == $sites}] \
    [format "spare grid %d of %d sites, %.2f x %.2f um pitch; neighbours at most %.2f um over the pitch (%s), limit %.1f um" \
      [dict size $present] $sites [um [expr {round($pitch_x)}]] [um [expr {round($pitch_y)}]] [um [expr {round($widest)}]] \
      $widest_pair [um $spare_tolerance]]

  # named groups
  foreach {group pattern} $spare_named {
    set registers {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
        lappend registers $inst
      }
    }
    if {![dict exists $groups $group] || [llength $registers] == 0} {
      result 0 "spare group $group beside its [llength $registers] registers"
      continue
    }
    lassign [spare_centre $registers] register_x register_y
    lassign [spare_centre [dict get $groups $group]] centre_x centre_y
    set distance [expr {hypot($centre_x - $register_x, $centre_y - $register_y)}]
    result [expr {$distance <= $spare_reach}] [format "spare group %s %.2f um from the centre of its %d registers (limit %.0f um)" \
      $group [um [expr {round($distance)}]] [llength $registers] [um $spare_reach]]
  }

  result [expr {[dict size $groups] == $sites + [dict size $spare_named]}] \
    [format "spare cells %d in %d groups (%d grid sites and %d named)" $total [dict size $groups] $sites [dict size $spare_named]]
}

# scan chains
# A chain runs from scan_in[i] through SI and QN of its flops to scan_out[i],
# with port buffers allowed at both ends. The domain of a flop is the clock
# unit that its clock pin leads back to.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set name [$driver getName]
    if {[regexp {^u_occ_dac[./]} $name]} {
      return dac
    } elseif {[regexp {^u_occ_adc[./]} $name]} {
      return adc
    } elseif {[regexp {^u_apb_clk_mux[./]} $name]} {
      return apb
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# A buffer is followed only when its output leads, through at most 16
# buffers, to a scan input or the chain's own scan output, as port buffers
# and repair buffers do.
proc leads_on {net port depth} {
  if {[llength [next_stage $net]] > 0 || [reaches_port $net $port]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # buffers from repair, and the gate that holds scan_out at 0 outside shift
    if {[$iterm isInputSignal] && ([regexp {^BUF} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]])} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [leads_on $output $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc through_buffer {net port} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # buffers from repair, and the gate that holds scan_out at 0 outside shift
    if {[$iterm isInputSignal] && ([regexp {^BUF} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]])} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [leads_on $output $port 15]} {
        return $output
      }
    }
  }
  return "NULL"
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  return 0
}

# Spare flops have their scan pins tied low until an ECO wires them, so they
# are left out.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops $inst 0
    if {[regexp {^u_(rst|occ)_} [$inst getName]]} {
      result 0 "[$inst getName] is a reset synchronizer or clock controller flop on a chain"
    }
  }
}

set lengths [dict create]
set chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set domains {}
  set ok 1
  set ends_on_port 0
  set port "scan_out\[$chain\]"
  while {$net ne "NULL"} {
    if {[reaches_port $net $port]} {
      set ends_on_port 1
      break
    }
    set stages [next_stage $net]
    if {[llength $stages] == 0} {
      set net [through_buffer $net $port]
      continue
    }
    if {[llength $stages] > 1} {
      set ok 0
      break
    }
    set flop [lindex $stages 0]
    if {[lsearch -exact $flops $flop] >= 0} {
      set ok 0
      break
    }
    lappend flops $flop
    dict set scan_flops $flop 1
    dict set domains [clock_domain $flop] 1
    set net [[$flop findITerm QN] getNet]
  }
  set domain [dict keys $domains]
  set last [lindex $flops end]
  set first_stage 0
  if {$last ne ""} {
    if {[string match *sync_meta* [$last getName]]} {
      set first_stage 1
    }
    set d_net [[$last findITerm D] getNet]
    if {$d_net ne "NULL"} {
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] \
            && [clock_domain [$iterm getInst]] ne $domain} {
          set first_stage 1
        }
      }
    }
  }
  result [expr {$ok && $ends_on_port && [llength $flops] > 0 && [llength $domain] == 1 && $domain ne "none" && !$first_stage}] \
    [format "chain %2d: %4d flops, domain %s, ends on scan_out\[%d\]%s" $chain [llength $flops] $domain $chain \
      [expr {$first_stage ? ", last flop is a first synchronizer stage" : ""}]]
  if {[llength $domain] == 1} {
    dict lappend lengths $domain [llength $flops]
  }
  incr chains
}

set unchained 0
dict for {inst on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
result [expr {$unchained == 0 && [dict size $scan_flops] > 0}] "every scan flop on a chain ($unchained of [dict size $scan_flops] left over)"

set total [tcl::mathop::+ {*}[concat {*}[dict values $lengths]]]
dict for {domain chain_lengths} $lengths {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  result [expr {$longest <= 1.1 * $shortest}] "$domain chains within 10% ($shortest to $longest flops)"
  set share [expr {16.0 * [tcl::mathop::+ {*}$chain_lengths] / $total}]
  result [expr {abs([llength $chain_lengths] - $share) < 1}] \
    [format "%s has %d chains for a share of %.2f" $domain [llength $chain_lengths] $share]
}

if {$failures > 0} {
  error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
