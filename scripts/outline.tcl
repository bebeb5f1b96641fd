# The outline that 53% utilization gives on a routed database, by the rule of
# the floorplan stage (specification, Floorplan): cells with taps, ties and
# buffers but no fill or decap, plus the macros, fill 53% of the core less the
# keep-out; the die is 1.6 times as wide as high, the core inset by 1.08 um,
# and the keep-out's side is a third of the die height.
#   OUTLINE_DB=build/flow/6_final.odb openroad -exit -no_init scripts/outline.tcl
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $::env(OUTLINE_DB)"
  exit 1
}
set margin 1.08
set row_height 0.27
set site_width 0.054
set target [expr {($cell_area + $macro_area) / 0.53}]
set a [expr {1.6 - 1.0 / 9}]
set b [expr {-(5.2 - 2.0 / 3) * $margin}]
set c [expr {3 * $margin * $margin - $target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round((1.6 * $die_height - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die [$block getDieArea]
puts [format "database %s: %d cells, cell area %.1f um2, macro area %.1f um2" $::env(OUTLINE_DB) $cells $cell_area $macro_area]
puts [format "current die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts [format "outline at 53%%: die %.3f x %.3f um, die_area_um2 %.1f, DIE_HEIGHT=%.2f" $die_width $die_height \
  [expr {$die_width * $die_height}] $die_height]
