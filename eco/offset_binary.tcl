# Release 1.2 ECO on release 1.1's final database: bit 11 of every DAC word
# inverted ahead of its port register, with spare cells and metal only.
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/libraries.tcl
read_db $::env(ECO_START)
source $flow_dir/settings.tcl
set block [ord::get_db_block]
set out $::env(ECO_BUILD)
file mkdir $out/reports
set plan [open $out/reports/patch_plan.txt w]

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Snapshot of every instance, so that the script can prove that no cell was
# added, removed, moved or resized.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# targets
# Each DAC port's bit 11 is traced back through the output buffer and the
# inverter to its port register. The register's D net is cut between the
# reset gate and the D pin.
set targets {}
foreach port {dac0_i dac0_q dac1_i dac1_q} {
  set bterm [$block findBTerm "$port\[11\]"]
  if {$bterm eq "NULL"} {
    error "no port $port\[11\]"
  }
  set net [$bterm getNet]
  set inversions 0
  set register NULL
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "$port\[11\]: [$net getName] has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential]} {
      set register [$driver getInst]
      if {[[$driver getMTerm] getName] eq "QN"} {
        incr inversions
      }
      break
    }
    if {[string match INV* [$master getName]]} {
      incr inversions
    } elseif {![string match BUF* [$master getName]]} {
      error "$port\[11\]: [$master getName] between register and port"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$register eq "NULL"} {
    error "$port\[11\]: no register within four cells of the port"
  }
  set name [string map {\\ {}} [$register getName]]
  if {![string match "u_dac.u_band?.u_output.dac_?_q*" $name] || [string first {[11]} $name] < 0} {
    error "$port\[11\] is driven by $name, not by its port register"
  }
  if {$inversions % 2} {
    error "$port\[11\] is the inverse of $name; the plan expects the register's value"
  }
  set d_pin [$register findITerm D]
  set d_net [$d_pin getNet]
  set reset_gate [driver_of $d_net]
  if {$reset_gate eq "NULL"} {
    error "$name/D has no driver"
  }
  lappend targets [dict create port $port register $register d_pin $d_pin d_net $d_net reset_gate $reset_gate]
}

# spare cells
# A spare is free while every input sits on its group's tie-low net and its
# output is open. An XOR2 serves as an inverter with its second input on the
# output of a free NAND2 of its group, which is high while both of its inputs
# are tied low.
proc free_spares {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(.+)_${kind}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

proc group_of {inst} {
  regexp {^spare_(.+)_[a-z]+_[0-9]+$} [$inst getName] -> group
  return $group
}

# An inverter is near while its detour stays within this reach; the DAC
# output group stands up to about 90 um from the far port registers.
set reach [ord::microns_to_dbu 100.0]
set inverters [free_spares inv]
set xors [free_spares xor]
set nands [free_spares nand]
set used {}
foreach target $targets {
  set from [pin_point [dict get $target reset_gate]]
  set to [pin_point [dict get $target d_pin]]
  set direct [distance $from $to]
  set best NULL
  set best_detour 0
  foreach spare $inverters {
    if {$spare in $used} {
      continue
    }
    set at [pin_point [$spare findITerm A]]
    set detour [expr {[distance $from $at] + [distance $at $to] - $direct}]
    if {$best eq "NULL" || $detour < $best_detour || ($detour == $best_detour && [$spare getName] < [$best getName])} {
      set best $spare
      set best_detour $detour
    }
  }
  set high NULL
  if {$best eq "NULL" || $best_detour > $reach} {
    set best NULL
    foreach spare $xors {
      set group [group_of $spare]
      set source NULL
      foreach nand $nands {
        if {$nand ni $used && [group_of $nand] eq $group} {
          set source $nand
          break
        }
      }
      if {$spare in $used || $source eq "NULL"} {
        continue
      }
      set at [pin_point [$spare findITerm A]]
      set detour [expr {[distance $from $at] + [distance $at $to] - $direct}]
      if {$best eq "NULL" || $detour < $best_detour} {
        set best $spare
        set best_detour $detour
        set high $source
      }
    }
  }
  if {$best eq "NULL"} {
    error "no free spare inverter or XOR2 for [dict get $target port]\[11\]"
  }
  lappend used $best
  if {$high ne "NULL"} {
    lappend used $high
  }
  dict set target spare $best
  dict set target high $high
  dict set target detour $best_detour
  lappend planned $target
}
set targets $planned

# patch plan
# Nets routed again: each cut D net, each new net from a spare to its D pin,
# each new net of an XOR2's high input, and the tie-low net of every group
# that gives a cell, whose pins change.
set reroute {}
set new_nets {}
foreach target $targets {
  dict set reroute [[dict get $target d_net] getName] 1
  dict lappend new_nets [dict get $target port] "eco_[dict get $target port]_msb"
  dict set reroute "eco_[dict get $target port]_msb" 1
  if {[dict get $target high] ne "NULL"} {
    dict set reroute "eco_[dict get $target port]_high" 1
  }
}
foreach spare $used {
  dict set reroute "spare_[group_of $spare]_low" 1
}
set bound [dict size $reroute]
puts $plan "Patch plan of the offset-binary ECO on $::env(ECO_START)"
puts $plan ""
puts $plan [format "%-7s %-46s %-10s %-22s %-24s %8s" port register "D net" "reset gate" spare "detour"]
foreach target $targets {
  set spare [dict get $target spare]
  set gate [dict get $target reset_gate]
  puts $plan [format "%-7s %-46s %-10s %-22s %-24s %6.1f um" [dict get $target port] \
    [string map {\\ {}} [[dict get $target register] getName]] [[dict get $target d_net] getName] \
    "[[$gate getInst] getName]/[[$gate getMTerm] getName]" \
    "[$spare getName] ([[$spare getMaster] getName])" [dbu [dict get $target detour]]]
  if {[dict get $target high] ne "NULL"} {
    puts $plan "        high input from [[dict get $target high] getName]"
  }
}
puts $plan ""
puts $plan "cells used: [join [lmap spare $used {$spare getName}] {, }]"
puts $plan "nets routed again: [join [lsort [dict keys $reroute]] {, }]"
puts $plan "bound on rerouted nets: $bound"
puts $plan "cells added, removed, moved or resized: none"
flush $plan
puts [read [open $out/reports/patch_plan.txt]]

# reconnection
# The spares are dont_touch from the spare stage; the flag is lifted only
# while their pins move.
set before [snapshot]
global_route -start_incremental
foreach target $targets {
  set spare [dict get $target spare]
  set port [dict get $target port]
  set d_net [dict get $target d_net]
  set msb [odb::dbNet_create $block "eco_${port}_msb"]
  $msb setSigType SIGNAL
  $spare setDoNotTouch 0
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $d_net
  [dict get $target d_pin] disconnect
  [dict get $target d_pin] connect $msb
  [$spare findITerm Y] connect $msb
  set high [dict get $target high]
  if {$high ne "NULL"} {
    set level [odb::dbNet_create $block "eco_${port}_high"]
    $level setSigType SIGNAL
    $high setDoNotTouch 0
    [$high findITerm Y] connect $level
    [$spare findITerm B] disconnect
    [$spare findITerm B] connect $level
    $high setDoNotTouch 1
  }
  $spare setDoNotTouch 1
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "planned net $name does not exist"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt

# A failure of the detailed route stops the ECO, since rerouting any net
# outside the plan would break its bound.
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "detailed route left $violations violations"
}

# checks
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wire after the ECO, first [lindex $unrouted 0]"
}
set after [snapshot]
if {[dict size $before] != [dict size $after]} {
  error "the ECO changed the number of cells from [dict size $before] to [dict size $after]"
}
dict for {name cell} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
    error "the ECO changed cell $name"
  }
}
check_antennas -report_file $out/reports/antennas.txt
puts $plan "detailed route: $violations violations, no cell added, removed, moved or resized"
close $plan
write_db $out/eco_route.odb
