# clock nets and their slew
# A clock net is a leaf when it reaches a register or an SRAM clock pin, and a
# tree net when it feeds only buffers, inverters or gates of the tree.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set kind tree
    set worst 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set kind leaf
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      incr loads
    }
    if {$driver eq "" || !$loads} {
      continue
    }
    dict set nets [$net getName] [list $kind $worst $loads $driver]
  }
  return $nets
}

# worst input slew of every clock net, slowest first
proc clock_net_table {channel title} {
  set nets [clock_nets]
  set rows {}
  dict for {name row} $nets {
    lappend rows [list $name {*}$row]
  }
  puts $channel "clock nets, $title: worst input slew over the loaded corners"
  puts $channel [format "%-44s %-5s %5s %-26s %8s" net kind loads driver "slew ps"]
  set worst [dict create leaf {"" 0.0} tree {"" 0.0}]
  foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name kind slew loads driver
    puts $channel [format "%-44s %-5s %5d %-26s %8.1f" $name $kind $loads [[$driver getMaster] getName] $slew]
    if {$slew > [lindex [dict get $worst $kind] 1]} {
      dict set worst $kind [list $name $slew]
    }
  }
  foreach kind {leaf tree} {
    lassign [dict get $worst $kind] name slew
    puts $channel [format "worst %s net %s %.1f ps" $kind $name $slew]
  }
  puts $channel "[dict size $nets] clock nets"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# farthest load pin of a net from its driver pin, in um
proc clock_net_reach {net} {
  set driver_x ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_location $iterm] driver_x driver_y
    } elseif {[$iterm isInputSignal]} {
      lappend loads [pin_location $iterm]
    }
  }
  set reach 0
  if {$driver_x eq ""} {
    return 0
  }
  foreach load $loads {
    lassign $load x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return [ord::dbu_to_microns $reach]
}

# Nets of the built tree whose slew, or for a leaf whose reach, passes the
# bounds, leaves first, since a copy of a leaf driver loads the tree net above
# it. A net with one load gains nothing from a copy, and trunk and controller
# nets are left to their own stages.
proc slow_clock_nets {leaf_slew leaf_reach tree_slew channel} {
  set leaves {}
  set trees {}
  dict for {name row} [clock_nets] {
    lassign $row kind slew loads driver
    if {![regexp {^(clkbuf_|clock_split_)} [$driver getName]]} {
      continue
    }
    if {$loads < 2} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set reach [clock_net_reach $net]
    if {$kind eq "leaf" && ($slew > $leaf_slew || $reach > $leaf_reach)} {
      lappend leaves $net
    } elseif {$kind eq "tree" && $slew > $tree_slew} {
      lappend trees $net
    } else {
      continue
    }
    puts $channel [format "clock %s net %s: %.1f ps at its slowest load, %d loads up to %.1f um away" $kind $name $slew \
      $loads $reach]
  }
  return [concat $leaves $trees]
}

# Each side's loads more than 30 um from the driver move to a copy of the
# driver, placed at their centre and fed from the driver's own input net, so
# that they keep the same number of tree levels. A buffer inserted on the net
# itself added a level, and the adc_clk insertion in shift rose from 329.3 ps
# (run r2) to 367.1 ps (run r5).
proc split_clock_net {net prefix channel} {
  global clock_split_count
  if {![info exists clock_split_count]} {
    set clock_split_count 0
  }
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [pin_location $iterm] driver_x driver_y
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    error "clock net [$net getName] has no single driving cell"
  }
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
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
      lassign [pin_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set name ${prefix}_$clock_split_count
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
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
    puts $channel [format "%s: copy of %s (%s) for %d %s loads of %s, placed at (%.1f, %.1f)" $name \
      [$driver getName] [[$driver getMaster] getName] [llength $iterms] $side [$net getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr clock_split_count
  }
}
