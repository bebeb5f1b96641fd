set lef_path $::env(CHECK_LEF)
set work $::env(CHECK_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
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

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef_path
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster varazze_awg]
if {$master eq "NULL"} {
  result 0 "LEF holds the macro varazze_awg"
  puts "abstract route check: $failures failures"
  exit 1
}

# test top
# The block is placed alone in a top 20 um larger on each side. Its offset
# is a multiple of every routing pitch, so that its pins stay on the top's
# tracks.
set step 1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set pitch [[$tech findLayer $name] getPitch]
  set step [expr {$step * $pitch / [gcd $step $pitch]}]
}
set margin [expr {int(ceil(20.0 * [$tech getDbUnitsPerMicron] / $step)) * $step}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::new_Rect 0 0 $width $height]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set inst [odb::dbInst_create $block $master u_awg]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  [$inst findITerm $name] connect $net
  incr pins
}
puts "$pins signal pins, block at [expr {double($margin) / [$tech getDbUnitsPerMicron]}] um from the top's corner"

# routing
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
if {[catch {global_route} message]} {
  result 0 "global route of every pin: $message"
}
if {$failures == 0 && [catch {detailed_route -output_drc $work/route_drc.rpt} message]} {
  result 0 "every pin has an access point for the router: $message"
}
if {$failures == 0} {
  set violations [regexp -all -line {^violation type} [read [open $work/route_drc.rpt]]]
  result [expr {$violations == 0}] "routes to the block's pins are clean ($violations violations)"
  set open 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  result [expr {$open == 0}] "every one of $pins pins is routed ($open nets without a route)"
}

puts "abstract route check: $failures failures"
if {$failures} {
  exit 1
}
