set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# one group
# Logic spares are LVT, because a fix wired to a spare a few microns away has
# to make up that wire at 1 GHz, and SLVT counts against its 35% limit. The
# flops are the scan flop of every functional register, so that one taken by
# a fix can join a chain.
set group_set {
  INVx1_ASAP7_75t_L   inv   6
  NAND2x1_ASAP7_75t_L nand  5
  NOR2x1_ASAP7_75t_L  nor   5
  XOR2x2_ASAP7_75t_L  xor   3
  AOI21x1_ASAP7_75t_L aoi   2
  OAI21x1_ASAP7_75t_L oai   2
  AO22x1_ASAP7_75t_L  mux   3
  BUFx2_ASAP7_75t_L   buf   2
  SDFHx1_ASAP7_75t_L  flop  4
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]

# obstacles
# Macros with their 2 um halo, the keep-out and the channel blockages, each
# widened by 3 um so that no cell of a group lands in them.
set reach [ord::microns_to_dbu 3.0]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set widen [expr {[ord::microns_to_dbu 2.0] + $reach}]
    lappend obstacles [list [expr {[$box xMin] - $widen}] [expr {[$box yMin] - $widen}] \
      [expr {[$box xMax] + $widen}] [expr {[$box yMax] + $widen}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

proc spare_site_free {x y} {
  global obstacles core reach
  if {$x - $reach < [$core xMin] || $x + $reach > [$core xMax] || $y - $reach < [$core yMin] || $y + $reach > [$core yMax]} {
    return 0
  }
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# group sites
# A regular grid of 8 by 5 cells of about 30 um over the core, with a group at
# the centre of every cell whose centre is free.
set columns 8
set rows 5
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set sites {}
set skipped {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[spare_site_free $x $y]} {
      lappend sites c${column}r${row} $x $y
    } else {
      lappend skipped c${column}r${row}
    }
  }
}

# Three more groups stand at the centre of the registers most likely to need
# a fix, moved to the nearest free point if that centre is blocked.
set named {
  dac_out  {^u_dac\.u_band[01]\.u_output\.dac_}
  apb_regs {^u_apb\.}
  corr_rx  {^u_dac\.u_corr_rx\.}
}
foreach {group pattern} $named {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers match $pattern for spare group $group"
  }
  set centre_x [expr {round($sum_x / $count)}]
  set centre_y [expr {round($sum_y / $count)}]
  set step [ord::microns_to_dbu 0.5]
  set found 0
  for {set radius 0} {$radius <= 40 && !$found} {incr radius} {
    for {set dx -$radius} {$dx <= $radius && !$found} {incr dx} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set x [expr {$centre_x + $dx * $step}]
        set y [expr {$centre_y + $dy * $step}]
        if {[spare_site_free $x $y]} {
          set found 1
          break
        }
      }
    }
  }
  if {!$found} {
    error "no free site within 20 um of the $group registers"
  }
  lappend sites $group $x $y
}

# cells
# Each group fills rows about 4.3 um wide around its site, and detailed
# placement then moves the cells onto legal sites. Every input goes to the
# group's TIELO, the flops' clock pins too, so that no spare flop is a clock
# sink. Outputs stay unconnected.
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set row_width [ord::microns_to_dbu 4.32]
set made [dict create]
set area 0.0
foreach {group x y} $sites {
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  $low setSigType SIGNAL
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {cell kind count} $group_set {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no master $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
      dict incr made $cell
    }
  }

  set widths [lmap inst $cells {[$inst getMaster] getWidth}]
  set lines [expr {int(ceil(double([tcl::mathop::+ {*}$widths]) / $row_width))}]
  set left [expr {($x - $row_width / 2) / $site_width * $site_width}]
  set bottom [expr {($y - $lines * $row_height / 2 - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
  set cursor $left
  set line 0
  foreach inst $cells width $widths {
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr line
    }
    $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
    set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    # global_connect skips dont_touch cells (ODB-0383), so the supply pins
    # are joined here.
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supply $type]} {
        $iterm connect [dict get $supply $type]
      }
    }
    # A dont_touch flop stops the tree builder (ODB-0370), so flops stay free.
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare group %-8s at (%7.2f, %7.2f) um, %d cells" $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells]]
}
dict incr made [$tie_master getName] [expr {[llength $sites] / 3}]

# summary
puts "spare cells by master"
set total 0
dict for {cell count} $made {
  puts [format "  %-22s %4d" $cell $count]
  incr total $count
}
puts [format "spare cells %d in %d groups (%d on the %dx%d grid, %.2f x %.2f um pitch, cells without a group: %s), %.1f um2" \
  $total [expr {[llength $sites] / 3}] [expr {[llength $sites] / 3 - [llength $named] / 2}] $columns $rows \
  [ord::dbu_to_microns [expr {round($pitch_x)}]] [ord::dbu_to_microns [expr {round($pitch_y)}]] [join $skipped] $area]
