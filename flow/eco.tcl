# ECO on the routed database, with timing at both corners on the extracted
# parasitics of the routed design, in two passes (ECO_PASS). The clock pass
# mends slow clock nets and gives a controller's registers their clock buffer
# where they lack it; the repair pass, on the clock pass's routed database and
# its own extraction, mends setup, hold, slew and capacitance. Each pass moves
# only new and resized cells and routes again only the nets whose pins
# changed; a pass that finds nothing to mend writes the database unchanged.
#
# The passes are apart because timing after an edit of the tree here rests on
# parasitics that no longer fit it: the edited clock nets keep the old
# extraction or have none. In one pass, after the tree nets of the adc domain
# were split, the repair saw fast-corner hold at +5.3 ps, and sign-off read
# -18.0 ps at the capture memory's inputs (run r6b). At the fast corner the
# split had moved their launching register's clock from 196.5 to 146.9 ps and
# the memory's from 206.3 to 196.0 ps, while the timing after the edits read
# 135.6 and 158.8 ps.
source [file dirname [info script]]/corners.tcl
read_db $::env(FLOW_BUILD)/$::env(FLOW_INPUT)
set pass $::env(ECO_PASS)
if {$pass ni {clock repair}} {
  error "ECO_PASS must be clock or repair, not $pass"
}
source [file dirname [info script]]/settings.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/$::env(FLOW_SPEF)
}

# shift port budgets
# In shift the functional inputs keep their budgets, counted from the mean
# arrival of scan_clk, which runs about 60 ps ahead of the adc tree in shift.
# The flow's constraints time them against the functional clocks only, so
# hold from adc_data missed by 10.2 ps at FF in shift (run r4). The budgets
# are added here, and the repair below sees them.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 800 -add_delay [get_ports adc_data*]
set_input_delay {*}$outside -min 0 -add_delay [get_ports adc_data*]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -max 5000 -add_delay $apb_inputs
set_input_delay {*}$outside -min 0 -add_delay $apb_inputs

set report [open $reports/eco_$pass.txt w]
puts $report "$pass pass, before the ECO, extracted parasitics"
slack_table $report
set missed {}
set timing_missed {}
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < 0} {
    lappend timing_missed setup
  }
  if {[sta::worst_slack -corner $corner -min] < 0} {
    lappend timing_missed hold
  }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
if {[regexp {VIOLATED} [utl::teeStringEnd]]} {
  lappend timing_missed electrical
}
set clock_missed {}
foreach unit {occ_dac occ_adc} {
  if {[$block findInst clock_local_$unit] eq "NULL"} {
    lappend clock_missed controller_clocks
  }
}

# clock leaves
# Sign-off allows 60 ps of slew at a register's clock pin at the typical
# corner, which these parasitics read about 7% higher at the slow corner. A
# leaf whose sinks pass 55 ps here is split: the loads more than 30 um from
# its driver get a copy of that driver beside them, one for each side. The
# uniform placement spread an APB leaf over 77 um, and its far end read
# 63.7 ps at sign-off (run r3).
set slow_leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > 55.0} {
    lappend slow_leaves $net
    puts $report [format "clock leaf %s: %.1f ps at its slowest sink" [$net getName] $worst]
  }
}
if {[llength $slow_leaves]} {
  lappend clock_missed clock_slew
}

# clock tree nets between buffers
# The tree builder left the last adc level before the leaves with nets of
# 100 um and 13 leaf buffers on one BUFx12. The farthest leaf buffer saw
# 186.7 ps of slew and took 38.6 ps, and its 279 registers were the only adc
# sinks over 340 ps of insertion in shift (367.1 ps, run r6 before this
# rule). Such a net, with more than 90 ps at a buffer's input here, is split
# like a slow leaf, after the leaves, so that copies of leaf drivers count
# among its loads. The dac tree's nets read at most 79 ps and its insertion
# is 293.3 ps (run r5), so they are left as they are.
set slow_trunks {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || $net in $slow_leaves} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > 90.0} {
    lappend slow_trunks $net
    puts $report [format "clock tree net %s: %.1f ps at its slowest buffer" [$net getName] $worst]
  }
}
if {[llength $slow_trunks]} {
  lappend clock_missed tree_slew
}
# Each pass mends only its own kind. What the other kind misses is reported:
# timing before the clock pass, and slow clock nets left after it.
if {$pass eq "clock"} {
  set missed $clock_missed
  set other $timing_missed
} else {
  set missed $timing_missed
  set other $clock_missed
  set slow_leaves {}
  set slow_trunks {}
}
if {[llength $other]} {
  puts $report "missed, for the other pass: [lsort -unique $other]"
}
# ECO_FORCE=1 takes the repair path on a database that misses nothing.
if {$pass eq "repair" && [info exists ::env(ECO_FORCE)] && $::env(ECO_FORCE) eq "1"} {
  lappend missed forced
}
if {![llength $missed]} {
  puts $report "nothing missed: the database passes unchanged"
  close $report
  write_db $::env(FLOW_BUILD)/$::env(FLOW_OUTPUT)
  exit
}
puts $report "missed: [lsort -unique $missed]"

# Snapshot of every cell, so that new, resized and moved cells can be found.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

remove_fillers
set before [snapshot]
set pins_before [net_pins]
global_route -start_incremental

if {$pass eq "clock"} {
  source [file dirname [info script]]/controller_clocks.tcl
  buffer_controller_clocks $report
}

# Each side's far loads move to a copy of the leaf's driver, placed at their
# centre and fed from the net that feeds the driver, so that they keep the
# same number of tree levels. A buffer inserted on the leaf itself added a
# level, and the adc_clk insertion in shift rose from 329.3 ps (run r2) to
# 367.1 ps (run r5), against 350 ps.
set split 0
foreach net [concat $slow_leaves $slow_trunks] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    error "clock leaf [$net getName] has no single driving cell"
  }
  lassign [$driver getLocation] driver_x driver_y
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {abs($dx) + abs($dy) <= [ord::microns_to_dbu 30]} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict lappend sides $side $iterm
  }
  dict for {side iterms} $sides {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set clone [odb::dbInst_create $block [$driver getMaster] clock_split_$split]
    set clone_net [odb::dbNet_create $block clock_split_${split}_net]
    $clone_net setSigType CLOCK
    foreach pin [$driver getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      set copy [$clone findITerm [[$pin getMTerm] getName]]
      if {[$pin isOutputSignal]} {
        $copy connect $clone_net
      } else {
        $copy connect $pin_net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts $report [format "clock_split_%d: copy of %s (%s) for %d %s loads of %s, placed at (%.1f, %.1f)" $split \
      [$driver getName] [[$driver getMaster] getName] [llength $iterms] $side [$net getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr split
  }
}

# Slew is repaired with a margin, since sign-off's parasitics read up to 4%
# over the fast corner's limit where these read under it (run r1).
if {$pass eq "repair"} {
  repair_design -slew_margin 10 -cap_margin 10
  if {"setup" in $missed} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
  }
  repair_timing -hold -hold_margin 5 -allow_setup_violations
}

# Only new and resized cells move: the rest are locked while the rows are
# legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [snapshot]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# nets that gained or lost a pin, by a removed buffer too
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[llength $changed] new or resized cells, [dict size $touched] nets routed again"
puts $report "after the edits, before routing"
slack_table $report
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$pass.rpt

# DRT-1231 can stop the router on a pin of a routed net that the ECO did not
# touch (run r1). It means that the net's old wire meets the pin in a routing
# window that holds none of the pin's access points. The wires of the nets
# that it names are destroyed and the route runs again, which routes them
# from their guides.
set retries 0
set rerouted {}
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc_$pass.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }

  set nets {}
  set repeated 0
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set owner [string range $pin 0 [expr {$split - 1}]]
    set terminal [string range $pin [expr {$split + 1}] end]
    set term NULL
    if {$owner eq "PIN"} {
      set term [$block findBTerm $terminal]
    } elseif {[set inst [$block findInst $owner]] ne "NULL"} {
      set term [$inst findITerm $terminal]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is not a connected pin of the block"
    }
    set net [$term getNet]
    if {[$net getName] in $rerouted} {
      set repeated 1
    }
    dict set nets [$net getName] $net
  }
  if {$repeated || [incr retries] > 3} {
    error "detailed route stops with DRT-1231 on [join [lsort -unique $pins] {, }] after [llength $rerouted] nets were routed again.\
      Put the repair into flow/global_route.tcl and route the design again (make route), as for run r1."
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
    puts "eco: DRT-1231, wire of $name destroyed, route again"
    puts $report "DRT-1231 on [join [lsort -unique $pins] {, }]: wire of $name destroyed, routed again"
  }
  flush $report
}
puts $report "detailed route: [detailed_route_num_drvs] violations, [llength $rerouted] untouched nets routed again after DRT-1231"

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
source [file dirname [info script]]/fill_rows.tcl
fill_rows
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/$::env(FLOW_OUTPUT)
close $report
