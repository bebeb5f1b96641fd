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

# slow clock nets
# Sign-off allows 60 ps of slew at a register's clock pin at the typical
# corner, which these parasitics read about 7% higher at the slow corner, so a
# leaf over 55 ps here is split. A tree net is split over 90 ps at a buffer's
# input. The tree stage splits with tighter bounds on placement estimates, so
# this pass should find nothing.
source [file dirname [info script]]/clock_nets.tcl
set slow_clock_nets [slow_clock_nets 55.0 1e6 90.0 $report]
if {[llength $slow_clock_nets]} {
  lappend clock_missed clock_slew
}
# Each pass mends only its own kind. What the other kind misses is reported:
# timing before the clock pass, and slow clock nets left after it.
if {$pass eq "clock"} {
  set missed $clock_missed
  set other $timing_missed
} else {
  set missed $timing_missed
  set other $clock_missed
  set slow_clock_nets {}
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

foreach net $slow_clock_nets {
  split_clock_net $net clock_split $report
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
