# Feed points of the IR analysis: each assumed bump of the integration notes
# (Supply and bumps), moved in x onto the centre line of the nearest M9 strap
# of its rail. Prints the [power] sources of the sign-off configuration and
# fails when a bump has no strap of its rail within half a strap pitch.
#   BUMP_DB=build/flow/3_pdn.odb openroad -exit -no_init scripts/bump_sources.tcl
read_db $::env(BUMP_DB)
set block [ord::get_db_block]

# rail, bump columns and rows in um from the die's south-west corner
set bumps {
  VDD {24 74 124 174} {12 62 112}
  VSS {49 99 149} {12 62 112}
}
# No bump stands over the keep-out (south-east corner, a third of the die's height).
set die [$block getDieArea]
set keepout_x [ord::dbu_to_microns [expr {[$die xMax] - [$die dy] / 3}]]
set keepout_y [ord::dbu_to_microns [expr {[$die yMin] + [$die dy] / 3}]]
set pitch 21.6

set failures 0
foreach {rail columns rows} $bumps {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  if {![llength $straps]} {
    puts "FAIL $rail has no M9 strap"
    incr failures
    continue
  }
  set points {}
  foreach x $columns {
    set best [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($best - $x)} {
        set best $strap
      }
    }
    if {abs($best - $x) > $pitch / 2} {
      puts "FAIL $rail bump column $x has no M9 strap within [expr {$pitch / 2}] um"
      incr failures
      continue
    }
    foreach y $rows {
      if {$x >= $keepout_x && $y <= $keepout_y} {
        continue
      }
      lappend points [format {["M9", %.3f, %.1f]} $best $y]
    }
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
if {$failures} {
  exit 1
}
