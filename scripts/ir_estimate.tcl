# Static drop of one rail with the power grid analyser of OpenROAD, used to
# rank grid, bump and placement options before routing. It is an estimate
# and decides nothing: on run r2's routed database it read 5.1% on VDD where
# the sign-off run read 5.5%.
#   IR_DB       database with a power grid and placed cells
#   IR_NET      VDD or VSS
#   IR_SOURCES  feed points, one "layer x y size" line each, in um
#   IR_POWER    optional table of instance and total watts (tab separated);
#               without it the cells get their power from the slow corner
#               at an input activity of 0.1, and the memories the limits'
#               macro powers
#   IR_OUT      voltage file
source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances of the extraction rules, M8 and M9 included
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# instance power
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
  set power [dict create]
  set table [open $::env(IR_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set power [lindex $fields 0] [lindex $fields end]
  }
  close $table
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
    }
  }
} else {
  read_sdc [file dirname [info script]]/../constraints/func.sdc
  set_power_activity -input -activity 0.1
  estimate_parasitics -placement
  set macro_watts {fakeram_256x128 0.004 fakeram7_64x256 0.003 fakeram7_64x28 0.001 fakeram7_256x32 0.001}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $macro_watts $master]
    }
  }
}

# feed points
# The analyser feeds a net over its pins, so the rail's own pins become wires
# and the feed points become its only pin.
set net [$block findNet $::env(IR_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set points [open $::env(IR_SOURCES)]
set count 0
while {[gets $points line] >= 0} {
  if {[llength $line] != 4} {
    continue
  }
  lassign $line layer x y size
  set half [expr {$size / 2.0}]
  odb::dbBox_create $pin [$tech findLayer $layer] \
    [ord::microns_to_dbu [expr {$x - $half}]] [ord::microns_to_dbu [expr {$y - $half}]] \
    [ord::microns_to_dbu [expr {$x + $half}]] [ord::microns_to_dbu [expr {$y + $half}]]
  incr count
}
close $points
if {$count == 0} {
  error "no feed points in $::env(IR_SOURCES)"
}
$pin setPlacementStatus FIRM
puts "feed points $count"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
