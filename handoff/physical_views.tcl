set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_OUT)
read_db $database
set block [ord::get_db_block]

set source [string map [list [pwd]/ {}] $database]
set digest [lindex [exec sha256sum $database] 0]
set origin "written by handoff/physical_views.tcl from $source (sha256 $digest)"

proc stamp {path line} {
  file rename -force $path $path.tmp
  set input [open $path.tmp]
  set output [open $path w]
  puts $output $line
  fcopy $input $output
  close $input
  close $output
  file delete $path.tmp
}

# def
write_def $out/varazze_awg.def
stamp $out/varazze_awg.def "# varazze_awg DEF, $origin"

# physical cells
# A master with no signal pin is a physical cell: fill, decap, tap and
# endcap in this kit.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts [format "physical cell %-28s %7d" $name $count]
}

# netlists
write_verilog -remove_cells $physical $out/varazze_awg.v
stamp $out/varazze_awg.v "// varazze_awg netlist without physical cells or supply pins, $origin"
write_verilog -include_pwr_gnd $out/varazze_awg_physical.v
stamp $out/varazze_awg_physical.v "// varazze_awg netlist with physical cells and supply pins, $origin"
