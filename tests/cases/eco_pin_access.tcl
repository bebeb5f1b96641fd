read_db $::env(FLOW_BUILD)/8_fill.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set via12 [$tech findVia VIA12]

# The first detailed-route pass cuts the die into windows of 7 by 7 gcells.
# An M1 pin that a window edge crosses left of its centre line has all its
# access points in the window to the east, since they lie on that line.
set grid [$block getGCellGrid]
set window [expr {7 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]

set found {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer eq $m1} {
        lappend boxes $box
      }
    }
    if {[llength $boxes] != 1} {
      continue
    }
    set box [lindex $boxes 0]
    set edge [expr {([$box xMin] / $window + 1) * $window}]
    if {$edge - [$box xMin] >= 4 && $edge - [$box xMin] <= 7 && [$box xMax] - [$box xMin] == [$m1 getWidth]} {
      set found [list $iterm [expr {[$box xMin] + 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $edge]
      break
    }
  }
  if {[llength $found]} {
    break
  }
}
if {![llength $found]} {
  error "no M1 pin is crossed by a window edge left of its centre line"
}

# One via of the pin's own net goes onto the sliver west of the edge, where
# the pin has no access point.
lassign $found iterm x y edge
set net [$iterm getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m1 ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via12
$encoder end
puts "eco_pin_access: VIA12 of [$net getName] at ($x, $y) on [[$iterm getInst] getName]/[[$iterm getMTerm] getName], window edge x = $edge"

write_db $::env(FLOW_BUILD)/cases/eco_pin_access.odb
