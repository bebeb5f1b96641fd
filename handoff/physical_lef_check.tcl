set database $::env(HANDOFF_DB)
set def_path $::env(CHECK_DEF)
set lef_path $::env(CHECK_LEF)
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

proc first_line {path} {
  set input [open $path]
  gets $input line
  close $input
  return $line
}

proc box_text {layer box origin} {
  lassign $origin x y
  return [list $layer [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
}

proc bterm_shapes {bterm origin} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box $origin]
    }
  }
  return [lsort $shapes]
}

proc design_facts {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set origin [list [$die xMin] [$die yMin]]
  set facts [dict create die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach bterm [$block getBTerms] {
    dict set facts pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [bterm_shapes $bterm $origin]]
  }
  foreach inst [$block getInsts] {
    # DEF knows one fixed status, which reads back as FIRM
    set status [string map {LOCKED FIXED FIRM FIXED} [$inst getPlacementStatus]]
    dict set facts instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] $status]
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? {} : "[$wire count] [$wire length]"}]
    set special 0
    foreach swire [$net getSWires] {
      incr special [llength [$swire getWires]]
    }
    dict set facts nets [$net getName] [list [llength [$net getITerms]] [llength [$net getBTerms]] $length $special]
  }
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend blockages [box_text [[$box getTechLayer] getName] $box {0 0}]
  }
  foreach blockage [$block getBlockages] {
    lappend blockages [box_text PLACEMENT [$blockage getBBox] {0 0}]
  }
  dict set facts blockages [lsort $blockages]
  return $facts
}

proc compare {kind reference written} {
  set missing {}
  set extra {}
  set different {}
  dict for {name value} $reference {
    if {![dict exists $written $name]} {
      lappend missing $name
    } elseif {[dict get $written $name] ne $value} {
      lappend different $name
    }
  }
  dict for {name value} $written {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  set count [dict size $reference]
  set text "DEF $kind equal the database ($count;\
    [llength $missing] missing, [llength $extra] extra, [llength $different] different\
    [lrange [concat $missing $extra $different] 0 3])"
  result [expr {[llength $missing] + [llength $extra] + [llength $different] == 0}] $text
}

# database
set digest [lindex [exec sha256sum $database] 0]
puts "database $database sha256 $digest"
read_db $database
set reference [design_facts]
set tech [[ord::get_db] getTech]

# def against the database
set header [first_line $def_path]
result [regexp "^# varazze_awg DEF, written by handoff/physical_views.tcl from \\S+ \\(sha256 $digest\\)$" $header] \
  "DEF first line names the hand-off database"
odb::dbChip_destroy [[ord::get_db] getChip]
utl::teeStringBegin
read_def $def_path
set log [utl::teeStringEnd]
result [expr {![regexp {WARNING|ERROR} $log]}] "DEF reads without a warning"
set block [ord::get_db_block]
set written [design_facts]
result [expr {[dict get $reference die] eq [dict get $written die]}] "DEF die area [dict get $written die]"
foreach kind {pins instances nets} {
  compare $kind [dict get $reference $kind] [dict get $written $kind]
}
result [expr {[dict get $reference blockages] eq [dict get $written blockages]}] "DEF blockages equal the database"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5"} {
    set keepout [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
}
result [expr {$keepout ne {}}] "DEF keep-out on M5 $keepout"

# lef against the def
set header [first_line $lef_path]
result [regexp "^# varazze_awg LEF abstract, written by handoff/lef_abstract.tcl from \\S+ \\(sha256 $digest\\)" $header] \
  "LEF first line names the hand-off database"
utl::teeStringBegin
read_lef $lef_path
set log [utl::teeStringEnd]
result [expr {![regexp {WARNING|ERROR} $log]}] "LEF reads without a warning"
set master [[ord::get_db] findMaster varazze_awg]
if {$master eq "NULL"} {
  result 0 "LEF holds the macro varazze_awg"
  puts "physical LEF and DEF check: $failures failures"
  exit 1
}
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  [format "LEF size %.3f x %.3f um against the DEF die" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# pins
set mterms {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box {0 0}]
    }
  }
  dict set mterms [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected [list [$bterm getIoType] [$bterm getSigType] [bterm_shapes $bterm [list [$die xMin] [$die yMin]]]]
  if {![dict exists $mterms $name]} {
    result 0 "pin $name: not in the LEF"
  } elseif {[dict get $mterms $name] ne $expected} {
    result 0 "pin $name: LEF shapes differ from the DEF (LEF [dict get $mterms $name], DEF $expected)"
  } else {
    incr matched
  }
}
foreach name [dict keys $mterms] {
  if {[$block findBTerm $name] eq "NULL"} {
    result 0 "pin $name: not in the DEF"
  }
}
result [expr {$matched == [llength [$block getBTerms]]}] \
  "$matched of [llength [$block getBTerms]] DEF pins in the LEF with their direction, use, layers and boxes"

# obstructions
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $obstructions $layer]} {
    set shape [odb::orSet [dict get $obstructions $layer] $shape]
  }
  dict set obstructions $layer $shape
}
set keepout_set [odb::newSetFromRect {*}$keepout]
set outside [odb::subtractSet [odb::newSetFromRect 0 0 [$die dx] [$die dy]] $keepout_set]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $obstructions $layer]} {
    result 0 "$layer obstructions cover the die outside the keep-out"
    continue
  }
  set cover [dict get $obstructions $layer]
  set open [odb::subtractSet [expr {$layer eq "M8" ? [odb::newSetFromRect 0 0 [$die dx] [$die dy]] : $outside}] $cover]
  set cutout [expr {2 * [[$tech findLayer $layer] getPitch]}]
  set blocked_pins {}
  dict for {name facts} $mterms {
    foreach shape [lindex $facts 2] {
      lassign $shape pin_layer x1 y1 x2 y2
      if {$pin_layer ne $layer} {
        continue
      }
      set open [odb::subtractSet $open [odb::bloatSet [odb::newSetFromRect $x1 $y1 $x2 $y2] $cutout]]
      if {[llength [odb::getRectangles [odb::andSet [odb::newSetFromRect $x1 $y1 $x2 $y2] $cover]]]} {
        lappend blocked_pins $name
      }
    }
  }
  set gaps [llength [odb::getRectangles $open]]
  result [expr {$gaps == 0}] "$layer obstructions cover the die outside the keep-out ($gaps gaps beyond the pin cut-outs)"
  result [expr {[llength $blocked_pins] == 0}] "$layer obstructions leave every pin on $layer free [lrange $blocked_pins 0 3]"
  if {$layer in {M1 M2 M3 M4 M5}} {
    set inside [llength [odb::getRectangles [odb::andSet $cover $keepout_set]]]
    result [expr {$inside == 0}] "$layer obstructions leave the keep-out free"
  }
}
result [expr {![dict exists $obstructions M9]}] "M9 holds the supply pins and no obstruction"

# properties
set input [open $lef_path]
set text [read $input]
close $input
set property {}
regexp {PROPERTY\s+keep_out\s+"([^"]*)"} $text -> property
set expected [lmap value $keepout {format %.3f [expr {double($value) / $dbu}]}]
result [expr {[lmap value $property {format %.3f $value}] eq $expected}] "LEF keep_out \"$property\" equals the DEF keep-out"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set rail [$bterm getName]
  set sites {}
  regexp "PROPERTY\\s+bump_sites_$rail\\s+\"(\[^\"\]*)\"" $text -> sites
  set off {}
  set count 0
  foreach {layer x y} $sites {
    incr count
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set on 0
    foreach shape [lindex [dict get $mterms $rail] 2] {
      lassign $shape pin_layer x1 y1 x2 y2
      if {$pin_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set on 1
      }
    }
    if {!$on} {
      lappend off "$layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
  }
  result [expr {$count > 0 && [llength $off] == 0}] "bump sites of $rail on its M9 pins ($count sites, [llength $off] off [lrange $off 0 1])"
}

puts "physical LEF and DEF check: $failures failures"
if {$failures} {
  exit 1
}
