source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

remove_buffers

# Synthesis gives one tie cell of each kind for the whole block.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# The target density equals the utilization, so every bin gets the same share
# of cells and of power. At 0.6 the placement left dense clusters and empty
# voids (run p5); the uniform target gained 6 ps on dac_clk at placement and
# lowered the cells' drop, for 12% more wire (run p6).
global_placement -timing_driven -density uniform

# The clock controllers' cells go to the places that the floorplan chose for
# them. Detailed placement puts them on legal sites.
foreach unit {dac adc} {
  set x [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block ${unit}_controller_x] getValue]]
  set y [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block ${unit}_controller_y] getValue]]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_occ_$unit\[./\]" [$inst getName]]} {
      $inst setLocation [expr {$x + ($count % 4) * [ord::microns_to_dbu 0.5]}] [expr {$y + ($count / 4) * [ord::microns_to_dbu 0.27]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of u_occ_$unit"
  }
}

# Global placement may leave a few cells over the edge of the keep-out. They
# are moved out across its nearest face, and detailed placement settles them.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set keepout_left [$box xMin]
    set keepout_top [$box yMax]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] || [$box xMax] <= $keepout_left || [$box yMin] >= $keepout_top} {
    continue
  }
  if {[$box xMax] - $keepout_left < $keepout_top - [$box yMin]} {
    $inst setLocation [expr {$keepout_left - [$box getDX]}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] $keepout_top
  }
  incr moved
}
puts "cells moved out of the keep-out: $moved"

# scan chains
# Each chain holds the flops of one functional clock. The chains are shared
# out among the clocks in proportion to their flop counts, and each clock's
# flops are cut into chains of equal length along a path that sweeps its
# flops in 10 um bands, east and west in turn.
set domains {}
set members [dict create]
set flop_domain [dict create]
foreach clock {dac_clk adc_clk apb_clk} {
  lappend domains $clock
  dict set members $clock {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $flop_domain $inst]} {
      error "[$inst getName] is clocked by [dict get $flop_domain $inst] and $clock"
    }
    dict set flop_domain $inst $clock
    dict lappend members $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $flop_domain $inst]} {
    error "[$inst getName] has no functional clock"
  }
}

set chain_count 16
set flop_count [dict size $flop_domain]
set chains [dict create]
set remainder [dict create]
set allotted 0
foreach clock $domains {
  set share [expr {double([llength [dict get $members $clock]]) * $chain_count / $flop_count}]
  dict set chains $clock [expr {max(1, int($share))}]
  dict set remainder $clock [expr {$share - int($share)}]
  incr allotted [dict get $chains $clock]
}
set by_remainder [lsort -real -decreasing -stride 2 -index 1 $remainder]
foreach {clock fraction} $by_remainder {
  if {$allotted >= $chain_count} {
    break
  }
  dict incr chains $clock
  incr allotted
}
if {$allotted != $chain_count} {
  error "chains allotted $allotted of $chain_count"
}

# A first synchronizer stage takes its data from another clock. No chain may
# end on one, so that scan_out never shows a metastable value.
proc first_stage {inst flop_domain} {
  if {[string match *sync_meta* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        if {![dict exists $flop_domain $driver] || [dict get $flop_domain $driver] ne [dict get $flop_domain $inst]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_en drives nothing"
}

set band [ord::microns_to_dbu 10.0]
set chain 0
foreach clock $domains {
  set path {}
  foreach inst [dict get $members $clock] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    lappend path [list $row $sweep $inst]
  }
  set path [lsort -integer -index 1 $path]
  set path [lsort -integer -index 0 $path]
  set flops [lmap step $path {lindex $step 2}]

  set count [dict get $chains $clock]
  set total [llength $flops]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    set members_of_chain [lrange $flops $first $last]
    set end [expr {[llength $members_of_chain] - 1}]
    if {[first_stage [lindex $members_of_chain $end] $flop_domain]} {
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members_of_chain $index] $flop_domain]} {
          set moved [lindex $members_of_chain $index]
          set members_of_chain [lreplace $members_of_chain $index $index]
          lappend members_of_chain $moved
          break
        }
      }
      if {$index < 0} {
        error "chain $chain has only first synchronizer stages"
      }
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members_of_chain {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }

    # scan_out is tied low in the RTL
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    # The chain reaches scan_out through an AND with scan_en, so scan_out stays
    # 0 in func and capture as in the RTL and needs no budget in those modes.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated_net
    $scan_out connect $gated_net
    set end_box [[lindex $members_of_chain end] getBBox]
    $gate setLocation [$end_box xMin] [$end_box yMin]
    $gate setPlacementStatus PLACED
    puts [format "chain %2d %s %4d flops, ends on %s" $chain $clock [llength $members_of_chain] [[lindex $members_of_chain end] getName]]
    incr chain
  }
}

# checks that stop the flow
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock
set log [utl::teeStringEnd]
if {[regexp {Warning|WARNING} $log]} {
  error "timing constraints leave endpoints unconstrained"
}
check_setup -verbose -no_input_delay -multiple_clock -loops -generated_clocks

source [file dirname [info script]]/check_macros.tcl

# Cells are not on their rows yet, so the grid is checked as a floorplan and
# every supply pin by its net.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

write_db $::env(FLOW_BUILD)/5_1_global.odb
