set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
set work $::env(PHYSICAL_WORK)
set config $::env(SIGNOFF_CONFIG)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set source [string map [list [pwd]/ {}] $database]
set digest [lindex [exec sha256sum $database] 0]

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]

proc microns {value offset} {
  global dbu digits
  return [format "%.${digits}f" [expr {double($value - $offset) / $dbu}]]
}

proc rect_text {rect} {
  global die
  return "RECT  [microns [$rect xMin] [$die xMin]] [microns [$rect yMin] [$die yMin]]\
    [microns [$rect xMax] [$die xMin]] [microns [$rect yMax] [$die yMin]] ;"
}

# tool abstract
# It gives the outline and the pins. Its obstructions trace every shape,
# implant layers included, and are replaced below.
write_abstract_lef $work/abstract.lef
set input [open $work/abstract.lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
set units_end [lsearch -exact $lines "END UNITS"]
if {$obs_start < 0 || $obs_end < 0 || $units_end < 0} {
  error "unexpected layout of $work/abstract.lef"
}

# keep-out
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  error "no keep-out obstruction on M5"
}
puts "keep-out [join [lmap value $keepout {expr {double($value) / $dbu}}]]"

# block wires over the keep-out
# The tool's obstructions on M6 and M7 inside the keep-out are the block's
# own wires there. They stay obstructed, and the rest of both layers over the
# keep-out is left free to cross.
set keepout_set [odb::newSetFromRect {*}$keepout]
set crossing [dict create M6 {} M7 {}]
set layer {}
foreach line [lrange $lines $obs_start $obs_end] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {[dict exists $crossing $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend crossing $layer [list [expr {round($x1 * $dbu) + [$die xMin]}] [expr {round($y1 * $dbu) + [$die yMin]}] \
      [expr {round($x2 * $dbu) + [$die xMin]}] [expr {round($y2 * $dbu) + [$die yMin]}]]
  }
}

# signal pins by layer
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# obstructions
# M1 to M7 are covered over the whole die but the keep-out, where the chip
# top builds the PLL on M1 to M5 (integration notes, PLL keep-out). Each
# signal pin is cut out two track pitches around it on its own layer. With
# one pitch the router found no access point for the M4 pins on the east
# edge (DRT-0073) when the block was placed in a test top.
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set cover [odb::subtractSet $die_set $keepout_set]
  if {[dict exists $crossing $name]} {
    foreach rect [dict get $crossing $name] {
      set cover [odb::orSet $cover [odb::andSet [odb::newSetFromRect {*}$rect] $keepout_set]]
    }
  }
  set cutout [expr {2 * [[$tech findLayer $name] getPitch]}]
  if {[dict exists $pins $name]} {
    foreach pin [dict get $pins $name] {
      set cover [odb::subtractSet $cover [odb::bloatSet [odb::newSetFromRect {*}$pin] $cutout]]
    }
  }
  lappend obstructions "    LAYER $name ;"
  foreach rect [odb::getRectangles $cover] {
    lappend obstructions "      [rect_text $rect]"
  }
}
# M8 carries the block's horizontal supply straps over the whole die, the
# keep-out included. M9 holds the supply pins and nothing else.
lappend obstructions "    LAYER M8 ;"
foreach rect [odb::getRectangles $die_set] {
  lappend obstructions "      [rect_text $rect]"
}

# bump sites
# The feed points of the IR analysis, from the [power] sources of the
# sign-off configuration.
set input [open $config]
set table {}
set sites {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s*\[+\s*([^]]+?)\s*\]+\s*$} $line -> table]} {
    continue
  }
  if {$table eq "power" && [regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> rail points]} {
    set triples [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points]
    if {![llength $triples]} {
      error "no bump sites for $rail in $config"
    }
    foreach {all layer x y} $triples {
      dict lappend sites $rail [format "%s %.${digits}f %.${digits}f" $layer \
        [expr {$x - double([$die xMin]) / $dbu}] [expr {$y - double([$die yMin]) / $dbu}]]
    }
  }
}
close $input
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && ![dict exists $sites [$bterm getName]]} {
    error "no bump sites for [$bterm getName] in the \[power\] sources of $config"
  }
}

# abstract
set definitions [list "PROPERTYDEFINITIONS" "  MACRO keep_out STRING ;"]
set properties [list "  # keep-out box, and the bump sites as the IR analysis feeds them (layer, x, y on a strap of the rail), in um from the origin"]
lappend properties "  PROPERTY keep_out \"[microns [lindex $keepout 0] [$die xMin]] [microns [lindex $keepout 1] [$die yMin]]\
  [microns [lindex $keepout 2] [$die xMin]] [microns [lindex $keepout 3] [$die yMin]]\" ;"
dict for {rail points} $sites {
  lappend definitions "  MACRO bump_sites_$rail STRING ;"
  lappend properties "  PROPERTY bump_sites_$rail \"[join $points { }]\" ;"
}
lappend definitions "END PROPERTYDEFINITIONS"

set output [open $out/varazze_awg.lef w]
puts $output "# varazze_awg LEF abstract, written by handoff/lef_abstract.tcl from $source (sha256 $digest),\
  bump sites from $config"
puts $output [join [lrange $lines 0 $units_end] \n]
puts $output [join $definitions \n]
puts $output [join [lrange $lines [expr {$units_end + 1}] [expr {$obs_start - 1}]] \n]
puts $output "  OBS"
puts $output [join $obstructions \n]
puts $output "  END"
puts $output [join $properties \n]
puts $output [join [lrange $lines [expr {$obs_end + 1}] end] \n]
close $output
