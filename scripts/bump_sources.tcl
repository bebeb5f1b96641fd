# Feed points of the IR analysis: each bump site of the array that the
# integration notes require (Supply and bumps), moved in x onto the centre
# line of the nearest M9 strap of its rail. Prints the [power] sources of the
# sign-off configuration and fails when a site has no strap of its rail
# under its pad.
#   BUMP_DB=build/flow/3_pdn.odb openroad -exit -no_init scripts/bump_sources.tcl
read_db $::env(BUMP_DB)
set block [ord::get_db_block]

# bump array
# Sites stand on a square grid of 40 um, centred on the die, and the rails
# alternate along every row and column. Each pad is 20 um across.
set pitch 40.0
set pad_radius 10.0
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(ceil($width / $pitch))}]
set rows [expr {int(ceil($height / $pitch))}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
if {$x0 > $pitch / 2 || $y0 > $pitch / 2} {
  puts "FAIL the array leaves the die edge more than half a pitch from a site"
  exit 1
}

# Sites over the keep-out (south-east corner, a third of the die's height)
# belong to the PLL and feed no strap of the block.
set keepout_x [expr {$width - $height / 3}]
set keepout_y [expr {$height / 3}]

set failures 0
foreach rail {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] < 2} {
    puts "FAIL $rail has fewer than two M9 straps"
    incr failures
    continue
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      if {$x >= $keepout_x && $y <= $keepout_y} {
        continue
      }
      set best [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($best - $x)} {
          set best $strap
        }
      }
      if {abs($best - $x) > $pad_radius} {
        puts [format "FAIL %s site (%.3f, %.3f) has no M9 strap under its pad" $rail $x $y]
        incr failures
        continue
      }
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  puts "sites.$rail [llength $points]"
  puts "sources.$rail = \[[join $points {, }]\]"
}
if {$failures} {
  exit 1
}
